`timescale 1ps/1ps
// Four-state start-up run of the top, on RTL or a netlist

// The build's defines name the top (icefall_ssm_s64 under SSM_NAMES_S64)
// and give the services of each slice.
`ifndef SSM_TOP
`ifdef SSM_NAMES_S64
`define SSM_TOP icefall_ssm_s64
`else
`define SSM_TOP icefall_ssm
`endif
`endif
`ifndef SSM_SERVICES
`define SSM_SERVICES 128
`endif
`define FOURSTATE_TEXT(name) `"name`"

module fourstate_top_tb;

  // Edges count from edge 0, the first at which rst_n is sampled low. The
  // reset is held for the minimum length, so r (the release) is edge 4.
  localparam int RESET_EDGES = 4;
  localparam int RELEASE = RESET_EDGES;
  localparam int READY = RELEASE + 264;
  localparam int FIRST_POSITION = RELEASE + 272;
  localparam int LAST = FIRST_POSITION + 320;
  localparam int READY_LOW = 3;
  localparam int KNOWN = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  wire  [35:0]  scan_out;
  logic [7:0]   cli_valid = '0;
  wire  [7:0]   cli_ready;
  logic [255:0] cli_data;
  logic [55:0]  cli_sid;
  logic [7:0]   cli_sof;
  logic [7:0]   cli_eof;
  wire          odu_valid;
  wire  [127:0] odu_data;
  wire  [7:0]   odu_just;
  wire          odu_mfs;
  wire          odu_ts1;
  logic         cfg_in_valid = 1'b0;
  wire          cfg_in_ready;
  logic [15:0]  cfg_in_data;
  logic         cfg_in_last = 1'b0;
  wire          cfg_out_valid;
  logic         cfg_out_ready = 1'b1;
  wire  [15:0]  cfg_out_data;
  wire          cfg_out_last;

  `SSM_TOP dut (.*);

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

  // Idle inputs carry random known values
  function automatic void idle_inputs();
    cli_data = {8{$urandom()}};
    cli_sid = {$urandom(), $urandom()};
    cli_sof = 8'($urandom());
    cli_eof = 8'($urandom());
  endfunction

  initial begin
    void'($urandom(7));
    idle_inputs();
    cfg_in_data = 16'($urandom());
  end

  always @(negedge clk) begin
    rst_n <= (edge_index + 1 >= RELEASE);
  end

  // One word on every client in the first cycle of ready time
  always @(negedge clk) begin
    idle_inputs();
    cli_valid <= (edge_index + 1 == READY) ? 8'hff : 8'h00;
    if (edge_index + 1 == READY) begin
      cli_sof <= 8'hff;
      cli_eof <= 8'hff;
    end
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

  int valid_words;
  int just_words;
  int mfs_words;

  always @(sample) begin
    automatic int at = edge_index + 1;

    known("cli_ready", $isunknown(cli_ready), READY_LOW);
    known("cfg_in_ready", $isunknown(cfg_in_ready), READY_LOW);
    known("odu_valid", $isunknown(odu_valid), KNOWN);
    known("odu_just", $isunknown(odu_just), KNOWN);
    known("odu_mfs", $isunknown(odu_mfs), KNOWN);
    known("odu_ts1", $isunknown(odu_ts1), KNOWN);
    known("odu_data", $isunknown(odu_data), KNOWN);
    known("cfg_out_valid", $isunknown(cfg_out_valid), KNOWN);
    known("cfg_out_last", $isunknown(cfg_out_last), KNOWN);
    known("cfg_out_data while valid", cfg_out_valid !== 1'b0 && $isunknown(cfg_out_data), KNOWN);

    // Readies low through reset and the walk, high at ready time
    if (at >= READY_LOW && at < READY && (cli_ready !== 8'h00 || cfg_in_ready !== 1'b0)) begin
      fail($sformatf("readies %b %b before ready time", cli_ready, cfg_in_ready));
    end
    if (at == READY && (cli_ready !== 8'hff || cfg_in_ready !== 1'b1)) begin
      fail($sformatf("readies %b %b at ready time", cli_ready, cfg_in_ready));
    end

    // Nothing leaves before the first position
    if (at >= KNOWN && at <= FIRST_POSITION && (odu_valid !== 1'b0 || cfg_out_valid !== 1'b0)) begin
      fail("a valid output before the first position");
    end

    // Between valid words the ODU4 fields are 0
    if (at >= KNOWN && odu_valid === 1'b0 && (odu_data !== '0 || odu_just !== '0 || odu_mfs !== 1'b0
        || odu_ts1 !== 1'b0)) begin
      fail("ODU4 fields not 0 between valid words");
    end

    // Every calendar entry is unassigned after the walk, so every word is a
    // justification word, and the first one opens the multiframe.
    if (odu_valid === 1'b1) begin
      if (odu_just !== 8'hff || odu_data !== '0) begin
        fail($sformatf("word %0d is not a justification word (just %b)", valid_words, odu_just));
      end
      if (odu_mfs !== (valid_words == 0) || odu_ts1 !== (valid_words % 5 == 0)) begin
        fail($sformatf("word %0d has mfs %b, ts1 %b", valid_words, odu_mfs, odu_ts1));
      end
      valid_words++;
      just_words += (odu_just === 8'hff);
      mfs_words += (odu_mfs === 1'b1);
    end
  end

  // Configuration reads at ready time
  // A calendar read of the far slice's last word in bank 1, then a status
  // read of slice 0, whose response crosses every node of its row.
  logic [16:0] responses[$];

  always @(sample) begin
    if (cfg_out_valid === 1'b1 && cfg_out_ready) begin
      responses.push_back({cfg_out_last, cfg_out_data});
    end
  end

  task automatic send(input logic [15:0] word, input logic last);
    automatic bit taken;
    cfg_in_valid = 1'b1;
    cfg_in_data = word;
    cfg_in_last = last;
    do begin
      @(sample);
      taken = (cfg_in_ready === 1'b1);
      @(negedge clk);
    end while (!taken);
    cfg_in_valid = 1'b0;
    cfg_in_data = 16'($urandom());
    cfg_in_last = 1'b0;
  endtask

  task automatic expect_response(input int index, input logic [16:0] word);
    if (index >= responses.size()) begin
      fail($sformatf("response word %0d missing", index));
    end else if (responses[index] !== word) begin
      fail($sformatf("response word %0d is %h, not %h", index, responses[index], word));
    end
  endtask

  initial begin
    do @(negedge clk); while (edge_index + 1 != READY);
    send({4'd2, 3'd7, 1'b1, 8'h5a}, 1'b0);
    send(16'h00ff, 1'b1);
    wait (responses.size() == 3);
    @(negedge clk);
    send({4'd5, 3'd0, 1'b0, 8'ha5}, 1'b0);
    send(16'h0003, 1'b1);
  end

  // Report
  initial begin
    wait (edge_index == LAST);
    expect_response(0, {1'b0, 4'd2, 3'd7, 1'b0, 8'h5a});
    expect_response(1, {1'b0, 16'h0000});
    expect_response(2, {1'b1, 16'h0000});
    expect_response(3, {1'b0, 4'd5, 3'd0, 1'b0, 8'ha5});
    expect_response(4, {1'b0, 16'(`SSM_SERVICES)});
    expect_response(5, {1'b1, 16'h0000});
    if (responses.size() != 6) begin
      fail($sformatf("%0d response words, not 6", responses.size()));
    end
    if (valid_words < 8 || mfs_words != 1) begin
      fail($sformatf("%0d valid ODU4 words with %0d multiframe starts", valid_words, mfs_words));
    end

    $display("fourstate: %s, reset for %0d edges, release r = %0d, run to edge %0d",
             `FOURSTATE_TEXT(`SSM_TOP), RESET_EDGES, RELEASE, LAST);
    $display("fourstate: %26s %12s %14s", "output", "checked from", "last unknown");
    foreach (names[i]) begin
      $display("fourstate: %26s %12d %14d", names[i], checked_from[names[i]], last_unknown[names[i]]);
    end
    $display("fourstate: %0d valid ODU4 words, %0d justification, %0d response words",
             valid_words, just_words, responses.size());
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
