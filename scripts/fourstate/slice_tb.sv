`timescale 1ps/1ps
// Four-state start-up run of the slice, on RTL or a netlist

// The build's defines name the slice: ssm_slice_s64 under SSM_NAMES_S64,
// else ssm_slice.
`ifndef SSM_SLICE
`ifdef SSM_NAMES_S64
`define SSM_SLICE ssm_slice_s64
`else
`define SSM_SLICE ssm_slice
`endif
`endif
`define FOURSTATE_TEXT(name) `"name`"

module fourstate_slice_tb;

  // Edges count from edge 0, the first at which rst_n is sampled low. The top
  // holds a slice in reset for at least 4 edges, so s is edge 4. Registered
  // outputs are checked from s on and feedthroughs from edge 0.
  localparam int RESET_EDGES = 4;
  localparam int START = RESET_EDGES;
  localparam int READY = START + 256;
  localparam int FIRST_POSITION = START + 8;
  localparam int LAST = READY + 200;
  localparam int KNOWN = START;
  localparam int FEEDTHROUGH = 0;
  localparam logic [2:0] SLICE = 3'd5;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [2:0]   slice_id = SLICE;
  logic [3:0]   scan_in = '0;
  wire  [3:0]   scan_out;
  logic         pos_in_valid = 1'b0;
  logic [9:0]   pos_in_index;
  logic         pos_in_bank;
  logic         pos_in_mfs;
  wire          pos_out_valid;
  wire  [9:0]   pos_out_index;
  wire          pos_out_bank;
  wire          pos_out_mfs;
  logic [3:0]   cli_in_valid = '0;
  logic [127:0] cli_in_data;
  logic [27:0]  cli_in_sid;
  logic [3:0]   cli_in_sof;
  logic [3:0]   cli_in_eof;
  wire  [3:0]   cli_in_ready;
  wire  [2:0]   cli_out_valid;
  wire  [95:0]  cli_out_data;
  wire  [20:0]  cli_out_sid;
  wire  [2:0]   cli_out_sof;
  wire  [2:0]   cli_out_eof;
  logic [2:0]   cli_out_ready;
  logic [2:0]   sub_in_valid = '0;
  logic [95:0]  sub_in_data = '0;
  logic [2:0]   sub_in_just = '0;
  wire  [3:0]   sub_out_valid;
  wire  [127:0] sub_out_data;
  wire  [3:0]   sub_out_just;
  logic         creq_in_valid = 1'b0;
  logic [3:0]   creq_in_op;
  logic [2:0]   creq_in_slice;
  logic         creq_in_bank;
  logic [7:0]   creq_in_addr;
  logic [31:0]  creq_in_data;
  wire          creq_out_valid;
  wire  [3:0]   creq_out_op;
  wire  [2:0]   creq_out_slice;
  wire          creq_out_bank;
  wire  [7:0]   creq_out_addr;
  wire  [31:0]  creq_out_data;
  logic         crsp_in_valid = 1'b0;
  logic [31:0]  crsp_in_data = '0;
  wire          crsp_out_valid;
  wire  [31:0]  crsp_out_data;

  `SSM_SLICE dut (.*);

  // Clock and sampling
  // Outputs are sampled 1 ps before each rising edge and inputs change at the
  // falling edge, so "sampled at edge n" means what the interface means.
  int   edge_index = -1;
  event sample;

  initial begin
    forever begin
      #469;
      -> sample;
      #1;
      clk = 1'b1;
      #471;
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    edge_index <= edge_index + 1;
  end

  // Stimulus
  // Positions follow the sequencer's burst pattern from early in the walk.
  // Client and neighbour lanes stay idle with random known fields, and the
  // response chain from the west is 0 but for one passing response.
  localparam int PASS_EDGE = READY + 40;
  localparam logic [31:0] PASS_DATA = 32'hc0de_5a17;

  function automatic void idle_inputs();
    cli_in_data = {4{$urandom()}};
    cli_in_sid = 28'($urandom());
    cli_in_sof = 4'($urandom());
    cli_in_eof = 4'($urandom());
    cli_out_ready = 3'($urandom());
    sub_in_valid = 3'($urandom());
    sub_in_data = {3{$urandom()}};
    sub_in_just = 3'($urandom());
    creq_in_op = 4'($urandom());
    creq_in_slice = 3'($urandom());
    creq_in_bank = 1'($urandom());
    creq_in_addr = 8'($urandom());
    creq_in_data = $urandom();
  endfunction

  function automatic bit burst_cycle(int cycle, output logic [9:0] index);
    for (int burst = 0; burst < 256; burst++) begin
      automatic int first = (425 * burst) / 32;
      if (cycle >= first && cycle < first + 4) begin
        index = 10'(4 * burst + cycle - first);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    void'($urandom(11));
    idle_inputs();
    pos_in_index = '0;
    pos_in_bank = 1'b0;
    pos_in_mfs = 1'b0;
  end

  always @(negedge clk) begin
    automatic int at = edge_index + 1;
    automatic logic [9:0] index;
    rst_n <= (at >= START);
    idle_inputs();
    pos_in_valid <= at >= FIRST_POSITION && burst_cycle(at - FIRST_POSITION, index);
    pos_in_index <= (at >= FIRST_POSITION && burst_cycle(at - FIRST_POSITION, index)) ? index
                    : 10'($urandom());
    pos_in_bank <= 1'($urandom());
    pos_in_mfs <= at == FIRST_POSITION;

    // calendar read of bank 1, word 255, for this slice
    creq_in_valid <= (at == READY) || (at == READY + 20);
    if (at == READY) begin
      creq_in_op <= 4'd2;
      creq_in_slice <= SLICE;
      creq_in_bank <= 1'b1;
      creq_in_addr <= 8'hff;
    end
    // status read for slice 2, which passes on west
    if (at == READY + 20) begin
      creq_in_op <= 4'd5;
      creq_in_slice <= 3'd2;
      creq_in_addr <= 8'd3;
    end
    crsp_in_valid <= at == PASS_EDGE;
    crsp_in_data <= (at == PASS_EDGE) ? PASS_DATA : 32'd0;
    cli_in_valid <= (at == READY) ? 4'b0001 : 4'b0000;
  end

  // Checks
  int errors;
  int last_unknown[string];
  int checked_from[string];
  string names[$];

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $error("edge %0d: %s", edge_index + 1, text);
    end
  endfunction

  function automatic void known(string name, bit unknown, int from_edge);
    if (!checked_from.exists(name)) begin
      checked_from[name] = from_edge;
      last_unknown[name] = -1;
      names.push_back(name);
    end
    if (unknown) begin
      last_unknown[name] = edge_index + 1;
      if (edge_index + 1 >= from_edge) begin
        fail({name, " is unknown"});
      end
    end
  endfunction

  logic position_history[int];
  logic [48:0] request_history[int];
  int words;
  int responses;
  int passed_requests;

  always @(sample) begin
    automatic int at = edge_index + 1;
    position_history[at] = pos_in_valid;
    request_history[at] = {creq_in_valid, creq_in_op, creq_in_slice, creq_in_bank, creq_in_addr, creq_in_data};

    known("pos_out_*", $isunknown({pos_out_valid, pos_out_index, pos_out_bank, pos_out_mfs}), FEEDTHROUGH);
    known("cli_out_valid, sof, eof", $isunknown({cli_out_valid, cli_out_sof, cli_out_eof}), FEEDTHROUGH);
    known("cli_out_data, sid", $isunknown({cli_out_data, cli_out_sid}), FEEDTHROUGH);
    known("cli_in_ready[3:1]", $isunknown(cli_in_ready[3:1]), FEEDTHROUGH);
    known("sub_out lanes 1 to 3", $isunknown({sub_out_valid[3:1], sub_out_just[3:1], sub_out_data[127:32]}),
          FEEDTHROUGH);
    known("cli_in_ready[0]", $isunknown(cli_in_ready[0]), KNOWN);
    known("sub_out_valid[0]", $isunknown(sub_out_valid[0]), KNOWN);
    known("sub_out_just[0]", $isunknown(sub_out_just[0]), KNOWN);
    known("sub_out_data[31:0]", $isunknown(sub_out_data[31:0]), KNOWN);
    known("creq_out_valid", $isunknown(creq_out_valid), KNOWN);
    known("creq_out_* while valid", creq_out_valid !== 1'b0
          && $isunknown({creq_out_op, creq_out_slice, creq_out_bank, creq_out_addr, creq_out_data}), KNOWN);
    known("crsp_out_valid", $isunknown(crsp_out_valid), KNOWN);
    known("crsp_out_data", $isunknown(crsp_out_data), KNOWN);

    // Ready after the walk
    if (at >= KNOWN && at < READY && cli_in_ready[0] !== 1'b0) begin
      fail("cli_in_ready[0] is not 0 during reset or the walk");
    end
    if (at == READY && cli_in_ready[0] !== 1'b1) begin
      fail("cli_in_ready[0] is not 1 at ready time");
    end

    // One word five edges after each position, a justification word because
    // every entry is unassigned
    if (at >= KNOWN + 5 && sub_out_valid[0] !== position_history[at - 5]) begin
      fail($sformatf("sub_out_valid[0] is %b, position five edges earlier %b", sub_out_valid[0],
                     position_history[at - 5]));
    end
    if (sub_out_valid[0] === 1'b1) begin
      words++;
      if (sub_out_just[0] !== 1'b1 || sub_out_data[31:0] !== '0) begin
        fail("a word at an unassigned position is not a justification word");
      end
    end else if (at >= KNOWN && (sub_out_just[0] !== 1'b0 || sub_out_data[31:0] !== '0)) begin
      fail("lane 0 not 0 while sub_out_valid[0] is 0");
    end

    // Requests are passed on one edge later
    if (at >= KNOWN + 1 && creq_out_valid !== request_history[at - 1][48]) begin
      fail("creq_out_valid does not follow creq_in_valid");
    end
    if (creq_out_valid === 1'b1) begin
      if ({creq_out_valid, creq_out_op, creq_out_slice, creq_out_bank, creq_out_addr, creq_out_data}
          !== request_history[at - 1]) begin
        fail("creq_out differs from the request of the edge before");
      end
      passed_requests++;
    end

    // Own calendar read answers 0, the passing response is kept
    if (crsp_out_valid === 1'b1) begin
      responses++;
      if (at > PASS_EDGE && crsp_out_data !== PASS_DATA) begin
        fail($sformatf("passing response is %h", crsp_out_data));
      end
      if (at <= PASS_EDGE && crsp_out_data !== 32'd0) begin
        fail($sformatf("calendar read after the walk is %h, not 0", crsp_out_data));
      end
    end else if (at >= KNOWN && crsp_out_data !== 32'd0) begin
      fail("crsp_out_data not 0 without a response");
    end
  end

  // Report
  initial begin
    wait (edge_index == LAST);
    if (responses != 2 || passed_requests != 2 || words < 8) begin
      fail($sformatf("%0d responses, %0d requests passed on and %0d words", responses, passed_requests, words));
    end
    $display("fourstate: %s, reset for %0d edges, release s = %0d, run to edge %0d",
             `FOURSTATE_TEXT(`SSM_SLICE), RESET_EDGES, START, LAST);
    $display("fourstate: %26s %12s %14s", "output", "checked from", "last unknown");
    foreach (names[i]) begin
      $display("fourstate: %26s %12d %14d", names[i], checked_from[names[i]], last_unknown[names[i]]);
    end
    $display("fourstate: %0d words on lane 0, %0d responses, %0d requests passed on", words, responses,
             passed_requests);
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
