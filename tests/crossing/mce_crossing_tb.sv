// Four-state testbench that asserts each reset in the low phase of the other domain's clock during a ring access.
`timescale 1ns/1ps

module mce_crossing_tb;

  import "DPI-C" function int crossing_find(input string path);
  import "DPI-C" function string crossing_bits(input int index);
  import "DPI-C" function int crossing_read(input int index);
  import "DPI-C" function int crossing_clock(input int domain, input string path);
  import "DPI-C" function int crossing_watch(input int index, input int domain);
  import "DPI-C" function int crossing_watch_gates(input string scope, input string module_name, input string port,
                                                   input int domain);
  import "DPI-C" function void crossing_label(input string text);
  import "DPI-C" function void crossing_arm(input int domain, input int on);
  import "DPI-C" function int crossing_changes(input int domain);

  localparam int CORE = 0;
  localparam int RING = 1;
  localparam int RESPONSE_TIMEOUT = 40;           // ring cycles
  localparam int PERFORM_TIMEOUT = 200;           // clk cycles
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] ID_VALUE = 16'h4D43;
  localparam logic [15:0] HEIGHT_ADDRESS = 16'h0002;
  localparam logic [15:0] NOISE_ADDRESS = 16'h0205;         // NOISE[1][5]
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;

  // Ring node states as the RTL encodes them.
  localparam int REQUEST = 1;
  localparam int RELEASE = 2;
  localparam int ANSWER = 3;

  // Instants of the reset after the falling edge, within the low phase of 6.667 ns (clk) and 25 ns (ring_clk).
  localparam real CLK_OFFSETS [7] = '{0.5, 1.5, 2.5, 3.5, 4.5, 5.5, 6.3};
  localparam real RING_OFFSETS [6] = '{1.0, 5.0, 10.0, 15.0, 20.0, 24.0};

  // SIGNALS BY RTL NAME
  // Core half of the handshake: every signal here enters the enable of a clock gate or the D logic of STATUS.
  localparam string CORE_WATCHED [4] = '{
    "u_config.perform", "u_config.perform_write", "u_config.status_clear_write", "u_config.status_clear"
  };

  // Ring node nets read by the D logic of its registers that the core reset's copy does not reset. The held
  // read data and status are left out, since they change at clk edges and are read only after the acknowledge.
  localparam string RING_WATCHED [28] = '{
    "u_ring_node.in_valid", "u_ring_node.in_data", "u_ring_node.byte_index", "u_ring_node.packet_start",
    "u_ring_node.hop_zero", "u_ring_node.own_start", "u_ring_node.pass_start", "u_ring_node.node_free",
    "u_ring_node.forward_packet", "u_ring_node.own_packet", "u_ring_node.request_complete",
    "u_ring_node.forward_now", "u_ring_node.forward_byte", "u_ring_node.acknowledge_synced",
    "u_ring_node.cut_synced", "u_ring_node.request_refused", "u_ring_node.state", "u_ring_node.answer_start",
    "u_ring_node.response_active", "u_ring_node.send_index", "u_ring_node.response_status",
    "u_ring_node.response_data", "u_ring_node.response_cut", "u_ring_node.status_sent", "u_ring_node.data_sent",
    "u_ring_node.response_byte", "u_ring_node.access_address", "u_ring_node.access_write_data"
  };

  // Ring node registers that the core reset's copy does not reset, less the first stages of synchronizers. The
  // value that each takes at the ring_clk edge after the reset must not depend on when in the low phase the reset
  // came: a change of its D input in the low phase shows here as a value different from a reset just after the edge.
  localparam string RING_REGISTERS [18] = '{
    "u_ring_node.in_valid", "u_ring_node.in_data", "u_ring_node.byte_index", "u_ring_node.forward_packet",
    "u_ring_node.own_packet", "u_ring_node.request_complete", "u_ring_node.access_write",
    "u_ring_node.access_address", "u_ring_node.access_write_data", "u_ring_node.state",
    "u_ring_node.send_index", "u_ring_node.response_status", "u_ring_node.response_data",
    "u_ring_node.response_cut", "u_ring_node.ring_out_valid", "u_ring_node.ring_out_data",
    "u_ring_node.u_acknowledge_sync.data_out", "u_ring_node.u_cut_sync.data_out"
  };

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        pix_in_ready;
  logic        prior_ready;
  logic [15:0] pix_out_data;
  logic        pix_out_valid;
  logic [63:0] wb_data;
  logic        wb_first;
  logic        wb_frame;
  logic [3:0]  wb_tag;
  logic        wb_valid;
  logic [16:0] scan_out;

  int perform_write;
  int ring_state;
  int acknowledge_synced;
  int answer_start;
  int ring_registers [$];
  int passed;
  int failed;

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #6.6665 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever #25 ring_clk = ~ring_clk;
  end

  // The pixel ports stay idle, so the core runs no frame.
  mce dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .pix_in_data    (16'd0),
    .pix_in_valid   (1'b0),
    .pix_in_ready   (pix_in_ready),
    .prior_data     (64'd0),
    .prior_first    (1'b0),
    .prior_frame    (1'b0),
    .prior_tag      (4'd0),
    .prior_valid    (1'b0),
    .prior_ready    (prior_ready),
    .pix_out_data   (pix_out_data),
    .pix_out_valid  (pix_out_valid),
    .pix_out_ready  (1'b1),
    .wb_data        (wb_data),
    .wb_first       (wb_first),
    .wb_frame       (wb_frame),
    .wb_tag         (wb_tag),
    .wb_valid       (wb_valid),
    .wb_ready       (1'b1),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // RING MASTER
  logic [47:0] received [$];
  logic [47:0] gathering;
  int          gathered;

  // Bytes are taken at the falling edge, since ring_out changes only at the rising one. A cut packet is dropped.
  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      gathering = {gathering[39:0], ring_out_data};
      gathered++;
      if (gathered == 6) begin
        received.push_back(gathering);
        gathered = 0;
      end
    end else begin
      gathered = 0;
    end
  end

  task automatic ring_send(input logic write, input logic [15:0] address, input logic [15:0] data);
    logic [47:0] packet;
    packet = {8'h00, 1'b0, write, 6'h00, address, data};
    for (int i = 0; i < 6; i++) begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = packet[47 - 8 * i -: 8];
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic ring_response(output logic [47:0] response, output bit answered);
    int waited;
    waited = 0;
    while (received.size() == 0 && waited < RESPONSE_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    answered = received.size() != 0;
    response = answered ? received.pop_front() : 48'h0;
  endtask

  // A response that does not answer the request fails the case.
  task automatic ring_access(input string label, input logic write, input logic [15:0] address,
                             input logic [15:0] data, output logic [1:0] status, output logic [15:0] read_data,
                             inout bit case_failed);
    logic [47:0] response;
    bit          answered;
    received.delete();
    ring_send(write, address, data);
    ring_response(response, answered);
    status = response[33:32];
    read_data = response[15:0];
    if (!answered) begin
      fail(label, $sformatf("no response to the %s of %h within %0d ring cycles", write ? "write" : "read",
                            address, RESPONSE_TIMEOUT), case_failed);
    end else if ($isunknown(response) || response[47:40] != 8'h80 || response[38] != write
                 || response[31:16] != address) begin
      fail(label, $sformatf("response %h does not answer the %s of %h", response, write ? "write" : "read",
                            address), case_failed);
    end
  endtask

  // CASE RESULTS
  function automatic void fail(input string label, input string what, inout bit case_failed);
    $display("FAIL %s: %s", label, what);
    case_failed = 1'b1;
  endfunction

  function automatic void verdict(input string label, input bit case_failed);
    if (case_failed) begin
      failed++;
      $display("case failed: %s", label);
    end else begin
      passed++;
      $display("case passed: %s", label);
    end
  endfunction

  // SIGNAL LOOK-UP
  bit reported [string];

  function automatic int find(input string name, inout bit missing);
    int index;
    index = crossing_find({"mce_crossing_tb.dut.", name});
    if (index < 0 && !reported.exists(name)) begin
      reported[name] = 1'b1;
      $display("FAIL look-up: dut.%s is not in the design; a renamed signal needs its new name in this testbench",
               name);
      missing = 1'b1;
    end
    return index;
  endfunction

  task automatic look_up(output bit missing);
    int core_gates;
    int ring_gates;
    missing = 1'b0;
    if (!crossing_clock(CORE, "mce_crossing_tb.clk") || !crossing_clock(RING, "mce_crossing_tb.ring_clk")) begin
      $display("FAIL look-up: the clocks of the testbench are not found");
      missing = 1'b1;
    end

    foreach (CORE_WATCHED[i]) begin
      void'(crossing_watch(find(CORE_WATCHED[i], missing), CORE));
    end
    foreach (RING_WATCHED[i]) begin
      void'(crossing_watch(find(RING_WATCHED[i], missing), RING));
    end
    foreach (RING_REGISTERS[i]) begin
      ring_registers.push_back(find(RING_REGISTERS[i], missing));
    end
    perform_write = find("u_config.perform_write", missing);
    ring_state = find("u_ring_node.state", missing);
    acknowledge_synced = find("u_ring_node.acknowledge_synced", missing);
    answer_start = find("u_ring_node.answer_start", missing);

    // Every clock gate of a register or table entry is found by its module, so a gate added later is watched too.
    core_gates = crossing_watch_gates("mce_crossing_tb.dut.u_config", "mce_clock_gate", "enable", CORE);
    ring_gates = crossing_watch_gates("mce_crossing_tb.dut.u_ring_node", "mce_clock_gate", "enable", RING);
    if (core_gates <= 0 || ring_gates < 0) begin
      $display("FAIL look-up: the clock gates of the registers (mce_clock_gate in dut.u_config) are not found");
      missing = 1'b1;
    end
    $display("watching %0d clock-gate enables and %0d signals in the core, %0d and %0d in the ring node", core_gates,
             $size(CORE_WATCHED), ring_gates, $size(RING_WATCHED));
  endtask

  // RING RESET IN THE CORE'S WRITE CYCLE
  // The register is set to its old value, the new value is written, and ring_rst_n falls the given time after the
  // falling edge of clk in the cycle in which the core performs the write. No clock-gate enable or STATUS input of
  // the core may change while clk is low, and once the ring is back the register reads its old or its new value.
  task automatic write_case(input string name, input logic [15:0] address, input logic [15:0] old_value,
                            input logic [15:0] new_value, input bit cut, input real offset);
    string       label;
    bit          case_failed;
    logic [1:0]  status;
    logic [15:0] value;
    logic [47:0] response;
    bit          answered;
    int          waited;
    int          changes;

    label = cut ? $sformatf("%s %0d to %0d, ring_rst_n %.1f ns after the falling clk edge of the write's cycle",
                            name, old_value, new_value, offset)
                : $sformatf("%s %0d to %0d without a reset", name, old_value, new_value);
    case_failed = 1'b0;
    crossing_label(label);
    crossing_arm(CORE, 1);

    ring_access(label, 1'b1, address, old_value, status, value, case_failed);
    received.delete();
    ring_send(1'b1, address, new_value);

    // the write's cycle
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (crossing_read(perform_write) != 1 && waited < PERFORM_TIMEOUT);

    if (crossing_read(perform_write) != 1) begin
      fail(label, $sformatf("the core did not perform the write within %0d clk cycles", PERFORM_TIMEOUT),
           case_failed);
    end else if (cut) begin
      #(offset);
      ring_rst_n = 1'b0;
      repeat (3) @(posedge ring_clk);
      #7;
      ring_rst_n = 1'b1;
      repeat (4) @(posedge ring_clk);
    end else begin
      ring_response(response, answered);
      if (!answered || response[33:32] != STATUS_OK) begin
        fail(label, $sformatf("the write was not answered with OK (response %h)", response), case_failed);
      end
    end

    // outcome
    ring_access(label, 1'b0, address, 16'h0000, status, value, case_failed);
    if (status != STATUS_OK) begin
      fail(label, $sformatf("the read after the write has status %0d", status), case_failed);
    end else if (value !== new_value && (value !== old_value || !cut)) begin
      fail(label, $sformatf("%s reads %0d, neither its old value %0d nor the new %0d", name, value, old_value,
                            new_value), case_failed);
    end

    changes = crossing_changes(CORE);
    crossing_arm(CORE, 0);
    if (changes != 0) begin
      fail(label, $sformatf("%0d change%s while clk was low", changes, changes == 1 ? "" : "s"), case_failed);
    end
    verdict(label, case_failed);
  endtask

  // CORE RESET IN THE RING NODE'S HANDSHAKE
  function automatic bit at_target(input int target);
    case (target)
      0: return crossing_read(ring_state) == REQUEST && crossing_read(acknowledge_synced) == 0;
      1: return crossing_read(ring_state) == REQUEST && crossing_read(acknowledge_synced) == 1;
      2: return crossing_read(ring_state) == RELEASE;
      default: return crossing_read(ring_state) == ANSWER && crossing_read(answer_start) == 1;
    endcase
  endfunction

  function automatic string target_name(input int target);
    case (target)
      0: return "REQUEST waiting for the acknowledge";
      1: return "REQUEST taking the response";
      2: return "RELEASE";
      default: return "ANSWER sending byte 0";
    endcase
  endfunction

  function automatic void snapshot(output string values [$]);
    values.delete();
    foreach (ring_registers[i]) begin
      values.push_back(crossing_bits(ring_registers[i]));
    end
  endfunction

  // A write of HEIGHT is sent, and rst_n falls the given time after the falling edge of ring_clk in the first cycle
  // in which the ring node is in the target state; the reference run takes it just after the next rising edge. The
  // ring node's registers are taken before the reset and just after that edge.
  task automatic core_reset_run(input int target, input bit reference, input real offset, output bit reached,
                                output string earlier [$], output string later [$], inout bit case_failed,
                                input string label);
    logic [1:0]  status;
    logic [15:0] value;
    logic [47:0] response;
    bit          answered;
    int          waited;
    int          changes;

    crossing_label(label);

    // A read of ID first, so that every run starts from the same ring node registers.
    ring_access(label, 1'b0, ID_ADDRESS, 16'h0000, status, value, case_failed);
    received.delete();
    ring_send(1'b1, HEIGHT_ADDRESS, 16'd512);
    waited = 0;
    do begin
      @(negedge ring_clk);
      waited++;
    end while (!at_target(target) && waited < RESPONSE_TIMEOUT);
    reached = at_target(target);
    if (!reached) begin
      fail(label, $sformatf("the ring node did not reach %s", target_name(target)), case_failed);
      repeat (RESPONSE_TIMEOUT) @(posedge ring_clk);
      return;
    end

    snapshot(earlier);
    crossing_arm(RING, 1);
    if (!reference) begin
      #(offset);
      rst_n = 1'b0;
    end
    @(posedge ring_clk);
    #0.5;
    snapshot(later);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #2;
    rst_n = 1'b1;

    // The cut access is answered, with OK or CORE_RESET, and the next access after the reset is performed.
    ring_response(response, answered);
    if (!answered || $isunknown(response) || response[47:40] != 8'h80 || response[31:16] != HEIGHT_ADDRESS
        || (response[33:32] != STATUS_OK && response[33:32] != STATUS_CORE_RESET)) begin
      fail(label, $sformatf("the cut write got %s", answered ? $sformatf("response %h", response) : "no response"),
           case_failed);
    end
    repeat (6) @(posedge ring_clk);
    ring_access(label, 1'b0, ID_ADDRESS, 16'h0000, status, value, case_failed);
    if (status != STATUS_OK || value != ID_VALUE) begin
      fail(label, $sformatf("ID after the core reset reads %h with status %0d", value, status), case_failed);
    end

    changes = crossing_changes(RING);
    crossing_arm(RING, 0);
    if (changes != 0) begin
      fail(label, $sformatf("%0d change%s while ring_clk was low", changes, changes == 1 ? "" : "s"), case_failed);
    end
  endtask

  task automatic core_reset_cases(input int target);
    string label;
    string reference_earlier [$];
    string reference_later [$];
    string earlier [$];
    string later [$];
    bit    reached;
    bit    case_failed;

    label = $sformatf("core reset in %s, reference just after the ring_clk edge", target_name(target));
    case_failed = 1'b0;
    core_reset_run(target, 1'b1, 0.0, reached, reference_earlier, reference_later, case_failed, label);
    verdict(label, case_failed);
    if (!reached) begin
      return;
    end

    foreach (RING_OFFSETS[k]) begin
      label = $sformatf("core reset in %s, rst_n %.1f ns after the falling ring_clk edge", target_name(target),
                        RING_OFFSETS[k]);
      case_failed = 1'b0;
      core_reset_run(target, 1'b0, RING_OFFSETS[k], reached, earlier, later, case_failed, label);
      if (reached) begin
        foreach (RING_REGISTERS[i]) begin
          if (earlier[i] != reference_earlier[i]) begin
            fail(label, $sformatf("%s is %s before the reset, %s in the reference run, so the run does not repeat it",
                                  RING_REGISTERS[i], earlier[i], reference_earlier[i]), case_failed);
          end else if (later[i] != reference_later[i]) begin
            fail(label, $sformatf({"%s takes %s at the next ring_clk edge, %s when rst_n falls after that edge: ",
                                   "its D input changed while ring_clk was low"},
                                  RING_REGISTERS[i], later[i], reference_later[i]), case_failed);
          end
        end
      end
      verdict(label, case_failed);
    end
  endtask

  // SEQUENCE
  initial begin
    bit missing;

    $timeformat(-9, 3, " ns", 0);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    look_up(missing);

    repeat (4) @(posedge ring_clk);
    #7;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);

    if (missing) begin
      verdict("signal look-up", 1'b1);
    end else begin
      write_case("HEIGHT", HEIGHT_ADDRESS, 16'd1024, 16'd512, 1'b0, 0.0);
      foreach (CLK_OFFSETS[k]) begin
        write_case("HEIGHT", HEIGHT_ADDRESS, 16'd1024, 16'd512, 1'b1, CLK_OFFSETS[k]);
      end
      write_case("NOISE[1][5]", NOISE_ADDRESS, 16'd256, 16'd100, 1'b0, 0.0);
      foreach (CLK_OFFSETS[k]) begin
        write_case("NOISE[1][5]", NOISE_ADDRESS, 16'd256, 16'd100, 1'b1, CLK_OFFSETS[k]);
      end
      for (int target = 0; target < 4; target++) begin
        core_reset_cases(target);
      end
    end

    $display("reset crossing: %0d cases passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("reset crossing failed");
    end
    $finish;
  end

  // A case that waits forever would otherwise leave no summary.
  initial begin
    #2ms;
    $display("reset crossing: %0d cases passed, %0d failed, stopped at 2 ms", passed, failed + 1);
    $error("reset crossing timed out");
    $finish;
  end

endmodule
