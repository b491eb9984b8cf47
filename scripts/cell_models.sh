#!/bin/sh
set -eu
platform=$1
out=$2
models=$platform/verilog/stdcell
mkdir -p "$out"

for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    test -f "$models/asap7sc7p5t_$file.v" || { echo "missing cell model: $models/asap7sc7p5t_$file.v"; exit 1; }
done

# The kit models only the regular threshold, and the other two have the same functions, so each copy
# takes the threshold's suffix. Flop and latch outputs get 10 ps, so that a flop behind tree buffers
# or a clock gate takes its neighbour's old value in whatever order the zero-delay cells are evaluated.
for vt in R L SL; do
    for file in "$models"/asap7sc7p5t_*.v "$models/empty.v"; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
            -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.01 (\2, int_fwire_\3);/' \
            "$file" > "$out/$vt.$(basename "$file")"
    done
done
ls "$out"/*.v > "$out/cells.f"
