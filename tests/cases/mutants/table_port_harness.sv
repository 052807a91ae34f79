// Table port as the partition's request register feeds it, for the mutant proofs.
module table_port_harness #(
  parameter int WALKERS = match_pkg::WALKERS
) (
  input  logic                                    clk,
  input  logic                                    reset,

  input  logic                                    request_valid,
  input  logic                                    request_write,
  input  logic [11:0]                             request_address,
  input  logic [63:0]                             request_data,
  output logic                                    response_valid,
  output logic [63:0]                             response_data,

  output logic                                    table_access_valid,
  output logic                                    table_access_write,
  output logic [10:0]                             table_access_state,
  output logic [63:0]                             table_access_data,
  input  logic                                    table_access_granted,
  input  logic                                    table_read_valid,
  input  logic [63:0]                             table_read_data,

  output logic [3:0]                              map_write,
  output logic [match_pkg::FILTER_ENTRIES-1:0]    filter_write,
  output logic [63:0]                             write_data,
  input  logic [255:0]                            first_byte_map,
  input  logic [match_pkg::FILTER_ENTRIES*64-1:0] filter_entries,

  input  logic [WALKERS-1:0]                      count_bytes,
  input  logic [WALKERS-1:0][1:0]                 count_records,
  input  logic [WALKERS-1:0]                      count_states,
  input  logic [WALKERS-1:0]                      count_lost,
  input  logic [WALKERS-1:0]                      count_failures,
  input  logic [WALKERS-1:0]                      count_skips
);

  // The request register clears with the partition's reset, and the table bridge is held in
  // reset from three edges before the partition's logic, so no request reaches the port while
  // its reset is asserted.
  table_port #(
    .WALKERS(WALKERS)
  ) u_table_port (
    .clk                 (clk),
    .reset               (reset),
    .request_valid       (request_valid && !reset),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .response_valid      (response_valid),
    .response_data       (response_data),
    .table_access_valid  (table_access_valid),
    .table_access_write  (table_access_write),
    .table_access_state  (table_access_state),
    .table_access_data   (table_access_data),
    .table_access_granted(table_access_granted),
    .table_read_valid    (table_read_valid),
    .table_read_data     (table_read_data),
    .map_write           (map_write),
    .filter_write        (filter_write),
    .write_data          (write_data),
    .first_byte_map      (first_byte_map),
    .filter_entries      (filter_entries),
    .count_bytes         (count_bytes),
    .count_records       (count_records),
    .count_states        (count_states),
    .count_lost          (count_lost),
    .count_failures      (count_failures),
    .count_skips         (count_skips)
  );

endmodule
