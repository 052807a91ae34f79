// Walker requests at one crossbar: made, merged with another walker's access, and lost.
module request_counter #(
  parameter int WALKERS = match_pkg::WALKERS
) (
  input logic                     clk,
  input logic                     reset,
  input logic [WALKERS-1:0]       request_valid,
  input logic [WALKERS-1:0][10:0] request_state,
  input logic [WALKERS-1:0]       return_valid
);

  // A request in cycle t gets its word in cycle t + 2, or lost its macro.
  logic [WALKERS-1:0]       valid_delay [2];
  logic [WALKERS-1:0][10:0] state_delay [2];

  localparam int MACROS = match_pkg::MACROS;

  longint made;
  longint macro_made [MACROS];
  longint window_macro [MACROS];
  longint merged;
  longint lost;
  longint window_made;
  longint window_merged;
  longint window_lost;
  bit     window_open;
  bit     window_closed;

  initial begin
    made = 0;
    merged = 0;
    lost = 0;
    window_open = 1'b0;
    window_closed = 1'b0;
    valid_delay[0] = '0;
    valid_delay[1] = '0;
    for (int b = 0; b < MACROS; b++) begin
      macro_made[b] = 0;
    end
  end

  always @(posedge clk) begin
    int granted;
    int accesses;
    if (reset) begin
      valid_delay[0] = '0;
      valid_delay[1] = '0;
    end else begin
      granted = 0;
      accesses = 0;
      for (int w = 0; w < WALKERS; w++) begin
        if (valid_delay[1][w]) begin
          made = made + 1;
          macro_made[state_delay[1][w][3:0]] = macro_made[state_delay[1][w][3:0]] + 1;
          if (return_valid[w]) begin
            bit first;
            first = 1'b1;
            for (int v = 0; v < w; v++) begin
              if (valid_delay[1][v] && return_valid[v] && state_delay[1][v] == state_delay[1][w]) begin
                first = 1'b0;
              end
            end
            granted = granted + 1;
            accesses = accesses + int'(first);
          end else begin
            lost = lost + 1;
          end
        end
      end
      merged = merged + granted - accesses;
      valid_delay[1] = valid_delay[0];
      state_delay[1] = state_delay[0];
      valid_delay[0] = request_valid;
      state_delay[0] = request_state;
    end
  end

  // The bench sets its window at the edges that take the beats at 10% and 90% of the case's bytes.
  always @(negedge clk) begin
    if (!window_open && match_engine_tb.window_start_cycle != 0) begin
      window_open = 1'b1;
      window_made = made;
      window_merged = merged;
      window_lost = lost;
      window_macro = macro_made;
    end
    if (!window_closed && match_engine_tb.window_end_cycle != 0) begin
      window_closed = 1'b1;
      window_made = made - window_made;
      window_merged = merged - window_merged;
      window_lost = lost - window_lost;
      for (int b = 0; b < MACROS; b++) begin
        window_macro[b] = macro_made[b] - window_macro[b];
      end
    end
  end

endmodule

// Window figures of every partition and of the engine, printed after the bench ends.
module request_summary;

  localparam int PARTITIONS = match_pkg::PARTITIONS;

  longint made [PARTITIONS];
  longint merged [PARTITIONS];
  longint lost [PARTITIONS];
  longint run_lost [PARTITIONS];
  longint macro_made [match_pkg::MACROS];
  bit     closed [PARTITIONS];

  always @(negedge match_engine_tb.clk) begin
    made[0] = match_engine_tb.dut.u_partition_0.u_bank_crossbar.u_request_counter.window_made;
    made[1] = match_engine_tb.dut.u_partition_1.u_bank_crossbar.u_request_counter.window_made;
    made[2] = match_engine_tb.dut.u_partition_2.u_bank_crossbar.u_request_counter.window_made;
    made[3] = match_engine_tb.dut.u_partition_3.u_bank_crossbar.u_request_counter.window_made;
    made[4] = match_engine_tb.dut.u_partition_4.u_bank_crossbar.u_request_counter.window_made;
    made[5] = match_engine_tb.dut.u_partition_5.u_bank_crossbar.u_request_counter.window_made;
    merged[0] = match_engine_tb.dut.u_partition_0.u_bank_crossbar.u_request_counter.window_merged;
    merged[1] = match_engine_tb.dut.u_partition_1.u_bank_crossbar.u_request_counter.window_merged;
    merged[2] = match_engine_tb.dut.u_partition_2.u_bank_crossbar.u_request_counter.window_merged;
    merged[3] = match_engine_tb.dut.u_partition_3.u_bank_crossbar.u_request_counter.window_merged;
    merged[4] = match_engine_tb.dut.u_partition_4.u_bank_crossbar.u_request_counter.window_merged;
    merged[5] = match_engine_tb.dut.u_partition_5.u_bank_crossbar.u_request_counter.window_merged;
    lost[0] = match_engine_tb.dut.u_partition_0.u_bank_crossbar.u_request_counter.window_lost;
    lost[1] = match_engine_tb.dut.u_partition_1.u_bank_crossbar.u_request_counter.window_lost;
    lost[2] = match_engine_tb.dut.u_partition_2.u_bank_crossbar.u_request_counter.window_lost;
    lost[3] = match_engine_tb.dut.u_partition_3.u_bank_crossbar.u_request_counter.window_lost;
    lost[4] = match_engine_tb.dut.u_partition_4.u_bank_crossbar.u_request_counter.window_lost;
    lost[5] = match_engine_tb.dut.u_partition_5.u_bank_crossbar.u_request_counter.window_lost;
    run_lost[0] = match_engine_tb.dut.u_partition_0.u_bank_crossbar.u_request_counter.lost;
    run_lost[1] = match_engine_tb.dut.u_partition_1.u_bank_crossbar.u_request_counter.lost;
    run_lost[2] = match_engine_tb.dut.u_partition_2.u_bank_crossbar.u_request_counter.lost;
    run_lost[3] = match_engine_tb.dut.u_partition_3.u_bank_crossbar.u_request_counter.lost;
    run_lost[4] = match_engine_tb.dut.u_partition_4.u_bank_crossbar.u_request_counter.lost;
    run_lost[5] = match_engine_tb.dut.u_partition_5.u_bank_crossbar.u_request_counter.lost;
    closed[0] = match_engine_tb.dut.u_partition_0.u_bank_crossbar.u_request_counter.window_closed;
    closed[1] = match_engine_tb.dut.u_partition_1.u_bank_crossbar.u_request_counter.window_closed;
    closed[2] = match_engine_tb.dut.u_partition_2.u_bank_crossbar.u_request_counter.window_closed;
    closed[3] = match_engine_tb.dut.u_partition_3.u_bank_crossbar.u_request_counter.window_closed;
    closed[4] = match_engine_tb.dut.u_partition_4.u_bank_crossbar.u_request_counter.window_closed;
    closed[5] = match_engine_tb.dut.u_partition_5.u_bank_crossbar.u_request_counter.window_closed;
    for (int b = 0; b < match_pkg::MACROS; b++) begin
      macro_made[b] = match_engine_tb.dut.u_partition_0.u_bank_crossbar.u_request_counter.window_macro[b]
                    + match_engine_tb.dut.u_partition_1.u_bank_crossbar.u_request_counter.window_macro[b]
                    + match_engine_tb.dut.u_partition_2.u_bank_crossbar.u_request_counter.window_macro[b]
                    + match_engine_tb.dut.u_partition_3.u_bank_crossbar.u_request_counter.window_macro[b]
                    + match_engine_tb.dut.u_partition_4.u_bank_crossbar.u_request_counter.window_macro[b]
                    + match_engine_tb.dut.u_partition_5.u_bank_crossbar.u_request_counter.window_macro[b];
    end
  end

  final begin
    longint all_made;
    longint all_merged;
    longint all_lost;
    longint all_run_lost;
    longint bytes;
    all_made = 0;
    all_merged = 0;
    all_lost = 0;
    all_run_lost = 0;
    bytes = match_engine_tb.window_end_bytes - match_engine_tb.window_start_bytes;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!closed[p]) begin
        $display("REQUESTS FAIL: no measuring window in partition %0d", p);
      end
      $display("FIGURE requests_made_p%0d %0d", p, made[p]);
      $display("FIGURE requests_merged_p%0d %0d", p, merged[p]);
      $display("FIGURE requests_lost_p%0d %0d", p, lost[p]);
      all_made = all_made + made[p];
      all_merged = all_merged + merged[p];
      all_lost = all_lost + lost[p];
      all_run_lost = all_run_lost + run_lost[p];
    end
    $display("FIGURE requests_made %0d", all_made);
    $display("FIGURE requests_merged %0d", all_merged);
    $display("FIGURE requests_lost %0d", all_lost);
    $display("FIGURE window_bytes %0d", bytes);
    if (all_made > 0 && bytes > 0) begin
      $display("FIGURE lost_percent_of_requests %0.3f", 100.0 * real'(all_lost) / real'(all_made));
      $display("FIGURE merged_percent_of_requests %0.3f", 100.0 * real'(all_merged) / real'(all_made));
      $display("FIGURE lost_per_100_bytes %0.4f", 100.0 * real'(all_lost) / real'(bytes));
      $display("FIGURE requests_per_100_bytes %0.3f", 100.0 * real'(all_made) / real'(bytes));
      for (int b = 0; b < match_pkg::MACROS; b++) begin
        $display("FIGURE macro_%0d_percent_of_requests %0.2f", b, 100.0 * real'(macro_made[b]) / real'(all_made));
      end
    end else begin
      $display("REQUESTS FAIL: %0d requests and %0d bytes in the window", all_made, bytes);
    end
    $display("requests lost over the whole run: %0d", all_run_lost);
  end

endmodule

bind bank_crossbar request_counter #(
  .WALKERS(WALKERS)
) u_request_counter (
  .clk          (clk),
  .reset        (reset),
  .request_valid(request_valid),
  .request_state(request_state),
  .return_valid (return_valid)
);

bind match_engine_tb request_summary u_request_summary ();
