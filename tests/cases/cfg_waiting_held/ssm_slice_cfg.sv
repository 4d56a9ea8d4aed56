// rtl/slice/ssm_slice_cfg.sv with calendar_waiting kept after the grant, so the next request is claimed while it waits
// Configuration node of one slice. Every request on the chain is registered
// and passed west, and the node serves the one that carries its slice number.
// Threshold and status accesses answer in the cycle after the request, while
// calendar accesses first wait for a cycle in which no position reads their
// bank. The answer is merged into the response chain by an OR, which is safe
// because only one request is in the chains at a time.
module ssm_slice_cfg #(
  parameter int SERVICES = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  slice_id,

  input  logic        creq_in_valid,
  input  logic [3:0]  creq_in_op,
  input  logic [2:0]  creq_in_slice,
  input  logic        creq_in_bank,
  input  logic [7:0]  creq_in_addr,
  input  logic [31:0] creq_in_data,
  output logic        creq_out_valid,
  output logic [3:0]  creq_out_op,
  output logic [2:0]  creq_out_slice,
  output logic        creq_out_bank,
  output logic [7:0]  creq_out_addr,
  output logic [31:0] creq_out_data,

  input  logic        crsp_in_valid,
  input  logic [31:0] crsp_in_data,
  output logic        crsp_out_valid,
  output logic [31:0] crsp_out_data,

  output logic        access_valid,
  output logic        access_bank,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_data,
  input  logic        access_grant,
  output logic        access_held,
  input  logic [31:0] calendar_data_bank0,
  input  logic [31:0] calendar_data_bank1,

  output logic        threshold_write,
  output logic [6:0]  threshold_write_service,
  output logic [3:0]  threshold_write_value,
  output logic [6:0]  threshold_read_service,
  input  logic [3:0]  threshold_read_value,

  input  logic [15:0] overflow_drops,
  input  logic [15:0] range_drops,
  input  logic [15:0] frames,
  input  logic [15:0] underruns,
  input  logic [15:0] data_words,
  input  logic [15:0] just_words,
  input  logic        underrun_alarm,
  output logic [3:0]  status_clear
);

  localparam logic [3:0] OP_CALENDAR_WRITE  = 4'd1;
  localparam logic [3:0] OP_CALENDAR_READ   = 4'd2;
  localparam logic [3:0] OP_THRESHOLD_WRITE = 4'd3;
  localparam logic [3:0] OP_THRESHOLD_READ  = 4'd4;
  localparam logic [3:0] OP_STATUS_READ     = 4'd5;
  localparam logic [7:0] SERVICE_LIMIT      = 8'(SERVICES);

  // request register
  logic request_enable;
  logic request_clock;

  assign request_enable = creq_in_valid | !rst_n;

  ssm_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_enable),
    .scan_en     (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      creq_out_valid <= 1'b0;
    end else begin
      creq_out_valid <= creq_in_valid;
    end
  end

  // The fields hold the last request until the next one, which the node
  // relies on while a calendar access waits.
  always_ff @(posedge request_clock) begin
    if (!rst_n) begin
      creq_out_op    <= 4'd0;
      creq_out_slice <= 3'd0;
      creq_out_bank  <= 1'b0;
      creq_out_addr  <= 8'd0;
      creq_out_data  <= 32'd0;
    end else begin
      creq_out_op    <= creq_in_op;
      creq_out_slice <= creq_in_slice;
      creq_out_bank  <= creq_in_bank;
      creq_out_addr  <= creq_in_addr;
      creq_out_data  <= creq_in_data;
    end
  end

  // claim
  logic claim;
  logic claim_calendar;
  logic claim_threshold_write;
  logic claim_threshold_read;
  logic claim_status;
  logic service_in_range;

  assign claim                 = creq_out_valid & (creq_out_slice == slice_id);
  assign claim_calendar        = claim & ((creq_out_op == OP_CALENDAR_WRITE) | (creq_out_op == OP_CALENDAR_READ));
  assign claim_threshold_write = claim & (creq_out_op == OP_THRESHOLD_WRITE);
  assign claim_threshold_read  = claim & (creq_out_op == OP_THRESHOLD_READ);
  assign claim_status          = claim & (creq_out_op == OP_STATUS_READ);
  assign service_in_range      = creq_out_addr < SERVICE_LIMIT;

  // calendar access
  logic calendar_waiting;
  logic calendar_done;

  assign access_valid   = claim_calendar | calendar_waiting;
  assign access_bank    = creq_out_bank;
  assign access_write   = creq_out_op == OP_CALENDAR_WRITE;
  assign access_address = creq_out_addr;
  assign access_data    = creq_out_data;

  // A calendar request held in the node, whichever slice it names. The
  // calendar opens the bank's clock gate with it, ahead of the claim.
  assign access_held = (creq_out_valid & ((creq_out_op == OP_CALENDAR_WRITE) | (creq_out_op == OP_CALENDAR_READ)))
                     | calendar_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calendar_waiting <= 1'b0;
      calendar_done    <= 1'b0;
    end else begin
      calendar_waiting <= access_valid;
      calendar_done    <= access_grant;
    end
  end

`ifndef SYNTHESIS
  // Checked only after the first whole reset, because gate simulation starts
  // the slice from random registers with rst_n possibly high.
  logic reset_seen = 1'b0;
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
    if (rst_n === 1'b1 && reset_seen) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(claim && calendar_waiting));
`endif

  // thresholds
  assign threshold_write         = claim_threshold_write & service_in_range;
  assign threshold_write_service = creq_out_addr[6:0];
  assign threshold_write_value   = creq_out_data[3:0];
  assign threshold_read_service  = creq_out_addr[6:0];

  // status registers
  logic [31:0] status_word;

  always_comb begin
    case (creq_out_addr)
      8'd0:    status_word = {overflow_drops, range_drops};
      8'd1:    status_word = {underruns, frames};
      8'd2:    status_word = {data_words, just_words};
      8'd3:    status_word = {16'(SERVICES), 13'd0, slice_id};
      8'd4:    status_word = {31'd0, underrun_alarm};
      default: status_word = 32'd0;
    endcase
  end

  // Clear on read
  // The read takes the counters at the edge that registers the response, and
  // the same edge clears them, so an event at that edge starts the new count.
  assign status_clear[0] = claim_status & (creq_out_addr == 8'd0);
  assign status_clear[1] = claim_status & (creq_out_addr == 8'd1);
  assign status_clear[2] = claim_status & (creq_out_addr == 8'd2);
  assign status_clear[3] = claim_status & (creq_out_addr == 8'd4);

  // own response
  logic        response_valid;
  logic [31:0] response_data;
  logic [31:0] calendar_word;

  assign calendar_word  = creq_out_bank ? calendar_data_bank1 : calendar_data_bank0;
  assign response_valid = calendar_done | claim_threshold_write | claim_threshold_read | claim_status;

  always_comb begin
    response_data = 32'd0;
    if (calendar_done && creq_out_op == OP_CALENDAR_READ) begin
      response_data = calendar_word;
    end
    if (claim_threshold_read && service_in_range) begin
      response_data = {28'd0, threshold_read_value};
    end
    if (claim_status) begin
      response_data = status_word;
    end
  end

  // response chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crsp_out_valid <= 1'b0;
      crsp_out_data  <= 32'd0;
    end else begin
      crsp_out_valid <= crsp_in_valid | response_valid;
      crsp_out_data  <= crsp_in_data | response_data;
    end
  end

endmodule
