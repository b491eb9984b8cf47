`timescale 1ns/100fs

module hibc_reg_port
  import hibc_model_pkg::*;
  import hibc_stimulus_pkg::*;
(
  input  logic        core_clk,
  input  logic        active,          // reset has acted, so reg_ack is judged
  input  logic        ack_optional,    // reset, tag clear or a new picture may be under way
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // STATE
  longint      cycle = 0;
  bit          presented = 0;
  bit          answer_due = 0;
  bit          answer_optional = 0;
  access_t     in_flight;
  access_t     answering;
  longint      answering_edge = 0;   // edge at which the design took it
  longint      acks = 0;
  longint      answered = 0;
  longint      unanswered = 0;
  logic [31:0] last_read = '0;
  bit          last_acked = 0;

  initial begin
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    in_flight = '{0, 12'h0, 32'h0, 32'h0, 32'h0, 0};
    answering = in_flight;
  end

  // Every request is answered, or ignored, in the cycle after the one in which it is presented.
  always @(posedge core_clk) begin
    cycle <= cycle + 1;

    if (active) begin
      if ($isunknown(reg_ack)) begin
        hibc_model::fail("reg_ack is unknown");
      end
      else if (reg_ack && !answer_due) begin
        hibc_model::fail("reg_ack without a request in the cycle before");
      end
      else if (answer_due && !reg_ack && !answer_optional) begin
        hibc_model::fail($sformatf("register request to %h was not acknowledged", answering.address));
      end
      else if (answer_due && reg_ack) begin
        check_answer();
      end
    end
    if (answer_due) begin
      last_acked = reg_ack;
      if (!reg_ack) begin
        unanswered++;
      end
      answered++;
    end

    // the request the design took at this edge
    answer_due      = presented;
    answering       = in_flight;
    answering_edge  = cycle;
    answer_optional = ack_optional && !in_flight.must_ack;

    // next request
    presented = 0;
    if (hibc_stimulus::requests.size() != 0) begin
      in_flight = hibc_stimulus::requests.pop_front();
      presented = 1;
      reg_req   <= 1'b1;
      reg_write <= in_flight.write;
      reg_addr  <= in_flight.address;
      reg_wdata <= in_flight.write ? in_flight.data : 32'($urandom);
    end
    else begin
      reg_req   <= 1'b0;
      reg_write <= 1'($urandom);
      reg_addr  <= 12'($urandom);
      reg_wdata <= 32'($urandom);
    end
  end

  // CNT_ILLEGAL and the capture registers are always judged by the model, at the edge that took the read.
  task automatic check_answer();
    logic [31:0] expected;
    logic [31:0] mask;
    acks++;
    if (answering.write) begin
      if (reg_rdata !== 32'h0) begin
        hibc_model::fail($sformatf("write to %h answered with reg_rdata %h", answering.address, reg_rdata));
      end
      if (answering.address == REG_CTRL && answering.data[0]) begin
        hibc_model::counter_clear(answering_edge);
      end
    end
    else begin
      last_read = reg_rdata;
      expected = answering.expected;
      mask = answering.mask;
      if (hibc_model::follows_illegal(answering.address)) begin
        expected = hibc_model::illegal_register(answering.address, answering_edge);
        mask = 32'hffff_ffff;
      end
      if ($isunknown(reg_rdata)) begin
        hibc_model::fail($sformatf("read of %h returned unknown bits %h", answering.address, reg_rdata));
      end
      else if ((reg_rdata & mask) !== (expected & mask)) begin
        hibc_model::fail($sformatf("read of %h taken at edge %0d returned %h, expected %h (mask %h)",
                                   answering.address, answering_edge, reg_rdata, expected, mask));
      end
    end
  endtask

  // TEST ACCESSES
  task automatic finish();
    while (answered != hibc_stimulus::posted) begin
      @(posedge core_clk);
    end
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data);
    hibc_stimulus::post(1, address, data, 32'h0, 32'h0);
    finish();
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff);
    hibc_stimulus::post(0, address, 32'h0, expected, mask);
    finish();
  endtask

  task automatic expect_model(logic [11:0] address);
    hibc_stimulus::post(0, address, 32'h0, 32'h0, 32'h0);
    finish();
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] value);
    hibc_stimulus::post(0, address, 32'h0, 32'h0, 32'h0);
    finish();
    value = last_read;
  endtask

endmodule
