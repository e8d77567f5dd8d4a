// ---------------------------------------------------------------------------
// rs_lane.sv : four-stage RS(240,k) errors-and-erasures decoder lane
// ---------------------------------------------------------------------------

module rs_lane
  import dmx_pkg::*;
#(
  parameter logic [2:0] READ_ID      = 3'd1,
  parameter logic [2:0] WRITEBACK_ID = 3'd2
) (
  input  logic                     clk,
  input  logic                     core_clk,
  input  logic                     lane_open,
  input  logic                     scan_en,
  input  logic                     reset_n,

  // Frame constants
  input  logic [1:0]               kcode,
  input  logic [7:0]               erase_count,
  input  logic [MAX_PARITY:0][7:0] gamma,

  // Rows
  input  logic                     row_valid,
  input  logic [6:0]               row_index,
  output logic                     row_ready,
  output logic                     row_done,
  output logic                     row_failed,
  output logic                     row_corrected,

  // Row read stream
  output logic                     rd_req_valid,
  output logic [3:0]               rd_req_bank,
  output logic [8:0]               rd_req_addr,
  output logic [1:0]               rd_req_tag,
  input  logic [BANKS-1:0]         rd_credit,

  // Write-back stream
  output logic                     wb_req_valid,
  output logic [3:0]               wb_req_bank,
  output logic                     wb_req_write,
  output logic [8:0]               wb_req_addr,
  output logic [1:0]               wb_req_lane,
  output logic [7:0]               wb_req_data,
  output logic [1:0]               wb_req_tag,
  input  logic [BANKS-1:0]         wb_credit,

  // Read returns
  input  logic [BANKS-1:0]         ret_valid,
  input  logic [BANKS-1:0][2:0]    ret_id,
  input  logic [BANKS-1:0][1:0]    ret_tag,
  input  logic [BANKS-1:0][31:0]   ret_data
);

  // ---------------------------------------------------------------------------
  // Syndromes
  // ---------------------------------------------------------------------------

  logic                       syndrome_valid;
  logic [6:0]                 syndrome_row;
  logic [MAX_PARITY-1:0][7:0] syndromes;
  logic                       syndrome_take;

  rs_syndrome #(
    .READ_ID (READ_ID)
  ) u_syndrome (
    .clk            (clk),
    .core_clk       (core_clk),
    .lane_open      (lane_open),
    .scan_en        (scan_en),
    .reset_n        (reset_n),
    .row_valid      (row_valid),
    .row_index      (row_index),
    .row_ready      (row_ready),
    .rd_req_valid   (rd_req_valid),
    .rd_req_bank    (rd_req_bank),
    .rd_req_addr    (rd_req_addr),
    .rd_req_tag     (rd_req_tag),
    .rd_credit      (rd_credit),
    .ret_valid      (ret_valid),
    .ret_id         (ret_id),
    .ret_tag        (ret_tag),
    .ret_data       (ret_data),
    .syndrome_valid (syndrome_valid),
    .syndrome_row   (syndrome_row),
    .syndromes      (syndromes),
    .syndrome_take  (syndrome_take)
  );

  // ---------------------------------------------------------------------------
  // Key equation
  // ---------------------------------------------------------------------------

  logic                       key_valid;
  logic [6:0]                 key_row;
  logic [MAX_PARITY:0][7:0]   lambda;
  logic [MAX_PARITY-1:0][7:0] omega;
  logic [6:0]                 key_degree;
  logic                       key_skip;
  logic                       key_failed;
  logic                       key_take;

  rs_key_equation u_key_equation (
    .clk            (clk),
    .core_clk       (core_clk),
    .lane_open      (lane_open),
    .scan_en        (scan_en),
    .reset_n        (reset_n),
    .kcode          (kcode),
    .erase_count    (erase_count),
    .gamma          (gamma),
    .syndrome_valid (syndrome_valid),
    .syndrome_row   (syndrome_row),
    .syndromes      (syndromes),
    .syndrome_take  (syndrome_take),
    .key_valid      (key_valid),
    .key_row        (key_row),
    .lambda         (lambda),
    .omega          (omega),
    .key_degree     (key_degree),
    .key_skip       (key_skip),
    .key_failed     (key_failed),
    .key_take       (key_take)
  );

  // ---------------------------------------------------------------------------
  // Chien search and Forney
  // ---------------------------------------------------------------------------

  logic                       search_valid;
  logic [6:0]                 search_row;
  logic                       search_failed;
  logic                       search_corrected;
  logic [6:0]                 search_count;
  logic [MAX_PARITY-1:0][7:0] search_columns;
  logic [MAX_PARITY-1:0][7:0] search_values;
  logic                       search_take;

  rs_chien_forney u_chien_forney (
    .clk              (clk),
    .core_clk         (core_clk),
    .lane_open        (lane_open),
    .scan_en          (scan_en),
    .reset_n          (reset_n),
    .kcode            (kcode),
    .key_valid        (key_valid),
    .key_row          (key_row),
    .lambda           (lambda),
    .omega            (omega),
    .key_degree       (key_degree),
    .key_skip         (key_skip),
    .key_failed       (key_failed),
    .key_take         (key_take),
    .search_valid     (search_valid),
    .search_row       (search_row),
    .search_failed    (search_failed),
    .search_corrected (search_corrected),
    .search_count     (search_count),
    .search_columns   (search_columns),
    .search_values    (search_values),
    .search_take      (search_take)
  );

  // ---------------------------------------------------------------------------
  // Write-back
  // ---------------------------------------------------------------------------

  rs_writeback #(
    .WRITEBACK_ID (WRITEBACK_ID)
  ) u_writeback (
    .clk              (clk),
    .core_clk         (core_clk),
    .lane_open        (lane_open),
    .scan_en          (scan_en),
    .reset_n          (reset_n),
    .search_valid     (search_valid),
    .search_row       (search_row),
    .search_failed    (search_failed),
    .search_corrected (search_corrected),
    .search_count     (search_count),
    .search_columns   (search_columns),
    .search_values    (search_values),
    .search_take      (search_take),
    .wb_req_valid     (wb_req_valid),
    .wb_req_bank      (wb_req_bank),
    .wb_req_write     (wb_req_write),
    .wb_req_addr      (wb_req_addr),
    .wb_req_lane      (wb_req_lane),
    .wb_req_data      (wb_req_data),
    .wb_req_tag       (wb_req_tag),
    .wb_credit        (wb_credit),
    .ret_valid        (ret_valid),
    .ret_id           (ret_id),
    .ret_tag          (ret_tag),
    .ret_data         (ret_data),
    .row_done         (row_done),
    .row_failed       (row_failed),
    .row_corrected    (row_corrected)
  );

endmodule
