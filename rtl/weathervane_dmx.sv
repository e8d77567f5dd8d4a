// ---------------------------------------------------------------------------
// weathervane_dmx.sv : demultiplexer and RS(240,k) decoder, top level
// ---------------------------------------------------------------------------

module weathervane_dmx #(
  parameter int RS_LANES = 1
) (
  // Clock, reset and scan
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // LDPC port
  output logic        ldpc_clk,
  input  logic [7:0]  ldpc_data,
  input  logic        ldpc_valid,
  input  logic        ldpc_erasure,
  input  logic        ldpc_block_end,
  input  logic        ldpc_ptype,
  output logic        ldpc_ready,

  // Transport port
  output logic        tp_clk,
  output logic [7:0]  tp_data,
  output logic        tp_valid,
  output logic        tp_start,
  output logic [1:0]  tp_type,
  output logic [5:0]  tp_service,
  input  logic        tp_ready
);

  import dmx_pkg::*;

  localparam int LANES = RS_LANES;

  // -------------------------------------------------------------------------
  // Clocks and reset
  // -------------------------------------------------------------------------

  logic clk;
  logic clk_div2;
  logic clk_div4;
  logic reset_n;
  logic div2_edge;
  logic div4_edge;

  clock_reset u_clock_reset (
    .clk_core  (clk_core),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .clk       (clk),
    .clk_div2  (clk_div2),
    .clk_div4  (clk_div4),
    .reset_n   (reset_n),
    .div2_edge (div2_edge),
    .div4_edge (div4_edge),
    .ldpc_clk  (ldpc_clk),
    .tp_clk    (tp_clk)
  );

  // Scan chains are stitched after placement; the RTL holds the ports only
  assign scan_out = 16'd0;

  // -------------------------------------------------------------------------
  // LDPC port
  // -------------------------------------------------------------------------

  logic       byte_offer;
  logic [7:0] byte_data;
  logic       byte_erasure;
  logic       byte_block_end;
  logic       byte_ptype;
  logic       byte_accept;

  ldpc_port u_ldpc_port (
    .clk_div2       (clk_div2),
    .reset_n        (reset_n),
    .ldpc_data      (ldpc_data),
    .ldpc_valid     (ldpc_valid),
    .ldpc_erasure   (ldpc_erasure),
    .ldpc_block_end (ldpc_block_end),
    .ldpc_ptype     (ldpc_ptype),
    .ldpc_ready     (ldpc_ready),
    .byte_offer     (byte_offer),
    .byte_data      (byte_data),
    .byte_erasure   (byte_erasure),
    .byte_block_end (byte_block_end),
    .byte_ptype     (byte_ptype),
    .byte_accept    (byte_accept)
  );

  // -------------------------------------------------------------------------
  // Configuration
  // -------------------------------------------------------------------------

  logic        cfg_valid;
  logic [7:0]  cfg_data;
  logic        cfg_last;
  logic [6:0]  next_rows;
  logic [1:0]  next_kcode;
  logic        next_rate;
  logic [63:0] next_services;
  logic        next_new;
  logic        new_taken;
  logic        new_returned;
  logic        frame_start;

  config_regs u_config_regs (
    .clk           (clk),
    .reset_n       (reset_n),
    .cfg_valid     (cfg_valid),
    .cfg_data      (cfg_data),
    .cfg_last      (cfg_last),
    .next_rows     (next_rows),
    .next_kcode    (next_kcode),
    .next_rate     (next_rate),
    .next_services (next_services),
    .next_new      (next_new),
    .new_taken     (new_taken),
    .new_returned  (new_returned),
    .frame_start   (frame_start)
  );

  // -------------------------------------------------------------------------
  // Deinterleaver and frame phase
  // -------------------------------------------------------------------------

  logic               w_req_valid;
  logic [3:0]         w_req_bank;
  logic [8:0]         w_req_addr;
  logic [1:0]         w_req_lane;
  logic [7:0]         w_req_data;
  logic [BANKS-1:0]   w_credit;

  logic               decode_start;
  logic               decode_done;
  logic [6:0]         frame_rows;
  logic [1:0]         frame_kcode;
  logic [63:0]        frame_services;
  logic               frame_new;
  logic [COLUMNS-1:0] erased_columns;

  logic               parse_busy;
  logic [7:0]         parse_column;

  deinterleaver u_deinterleaver (
    .clk            (clk),
    .reset_n        (reset_n),
    .div2_edge      (div2_edge),
    .byte_offer     (byte_offer),
    .byte_data      (byte_data),
    .byte_erasure   (byte_erasure),
    .byte_block_end (byte_block_end),
    .byte_ptype     (byte_ptype),
    .byte_accept    (byte_accept),
    .cfg_valid      (cfg_valid),
    .cfg_data       (cfg_data),
    .cfg_last       (cfg_last),
    .next_rows      (next_rows),
    .next_kcode     (next_kcode),
    .next_rate      (next_rate),
    .next_services  (next_services),
    .next_new       (next_new),
    .new_taken      (new_taken),
    .new_returned   (new_returned),
    .frame_start    (frame_start),
    .w_req_valid    (w_req_valid),
    .w_req_bank     (w_req_bank),
    .w_req_addr     (w_req_addr),
    .w_req_lane     (w_req_lane),
    .w_req_data     (w_req_data),
    .w_credit       (w_credit),
    .parse_busy     (parse_busy),
    .parse_column   (parse_column),
    .decode_start   (decode_start),
    .decode_done    (decode_done),
    .frame_rows     (frame_rows),
    .frame_kcode    (frame_kcode),
    .frame_services (frame_services),
    .frame_new      (frame_new),
    .erased_columns (erased_columns)
  );

  // -------------------------------------------------------------------------
  // Clock gates of the decode and parse phases
  // -------------------------------------------------------------------------

  logic erasure_clk;
  logic lane_clk;
  logic lane_open;
  logic parser_clk;
  logic gamma_done;

  phase_clock_gates #(
    .LANES (LANES)
  ) u_phase_clock_gates (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .decode_start (decode_start),
    .gamma_done   (gamma_done),
    .decode_done  (decode_done),
    .parse_busy   (parse_busy),
    .erasure_clk  (erasure_clk),
    .lane_clk     (lane_clk),
    .lane_open    (lane_open),
    .parser_clk   (parser_clk)
  );

  // -------------------------------------------------------------------------
  // Erasure locator
  // -------------------------------------------------------------------------

  logic [7:0]                  erase_count;
  logic [MAX_PARITY:0][7:0]    gamma;

  rs_erasure u_rs_erasure (
    .clk            (erasure_clk),
    .reset_n        (reset_n),
    .start          (decode_start),
    .erased_columns (erased_columns),
    .done           (gamma_done),
    .erase_count    (erase_count),
    .gamma          (gamma)
  );

  // -------------------------------------------------------------------------
  // Row scheduler
  // -------------------------------------------------------------------------

  logic [LANES-1:0] row_valid;
  logic [6:0]       row_index;
  logic [LANES-1:0] row_ready;
  logic [LANES-1:0] row_done;
  logic [LANES-1:0] row_failed;
  logic [LANES-1:0] row_corrected;
  logic [6:0]       rows_failed;
  logic [6:0]       rows_corrected;
  logic [15:0]      decode_cycles;
  logic [15:0]      row_interval;

  rs_scheduler #(
    .LANES (LANES)
  ) u_rs_scheduler (
    .clk            (clk),
    .reset_n        (reset_n),
    .decode_start   (decode_start),
    .start          (gamma_done),
    .rows           (frame_rows),
    .kcode          (frame_kcode),
    .row_valid      (row_valid),
    .row_index      (row_index),
    .row_ready      (row_ready),
    .row_done       (row_done),
    .row_failed     (row_failed),
    .row_corrected  (row_corrected),
    .decode_done    (decode_done),
    .rows_failed    (rows_failed),
    .rows_corrected (rows_corrected),
    .decode_cycles  (decode_cycles),
    .row_interval   (row_interval)
  );

  // -------------------------------------------------------------------------
  // Bank requests and read returns
  // -------------------------------------------------------------------------

  logic                   p_req_valid;
  logic [3:0]             p_req_bank;
  logic [8:0]             p_req_addr;
  logic [1:0]             p_req_tag;
  logic [BANKS-1:0]       p_credit;

  logic [LANES-1:0]       rd_req_valid;
  logic [LANES-1:0][3:0]  rd_req_bank;
  logic [LANES-1:0][8:0]  rd_req_addr;
  logic [LANES-1:0][1:0]  rd_req_tag;
  logic [LANES-1:0][BANKS-1:0] rd_credit;

  logic [LANES-1:0]       wb_req_valid;
  logic [LANES-1:0][3:0]  wb_req_bank;
  logic [LANES-1:0]       wb_req_write;
  logic [LANES-1:0][8:0]  wb_req_addr;
  logic [LANES-1:0][1:0]  wb_req_lane;
  logic [LANES-1:0][7:0]  wb_req_data;
  logic [LANES-1:0][1:0]  wb_req_tag;
  logic [LANES-1:0][BANKS-1:0] wb_credit;

  logic [BANKS-1:0]        ret_valid;
  logic [BANKS-1:0][2:0]   ret_id;
  logic [BANKS-1:0][1:0]   ret_tag;
  logic [BANKS-1:0][31:0]  ret_data;

  // -------------------------------------------------------------------------
  // RS lanes
  // -------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    rs_lane #(
      .READ_ID      (id_lane_read(lane)),
      .WRITEBACK_ID (id_lane_writeback(lane))
    ) u_rs_lane (
      .clk           (lane_clk),
      .core_clk      (clk),
      .lane_open     (lane_open),
      .scan_en       (scan_en),
      .reset_n       (reset_n),
      .kcode         (frame_kcode),
      .erase_count   (erase_count),
      .gamma         (gamma),
      .row_valid     (row_valid[lane]),
      .row_index     (row_index),
      .row_ready     (row_ready[lane]),
      .row_done      (row_done[lane]),
      .row_failed    (row_failed[lane]),
      .row_corrected (row_corrected[lane]),
      .rd_req_valid  (rd_req_valid[lane]),
      .rd_req_bank   (rd_req_bank[lane]),
      .rd_req_addr   (rd_req_addr[lane]),
      .rd_req_tag    (rd_req_tag[lane]),
      .rd_credit     (rd_credit[lane]),
      .wb_req_valid  (wb_req_valid[lane]),
      .wb_req_bank   (wb_req_bank[lane]),
      .wb_req_write  (wb_req_write[lane]),
      .wb_req_addr   (wb_req_addr[lane]),
      .wb_req_lane   (wb_req_lane[lane]),
      .wb_req_data   (wb_req_data[lane]),
      .wb_req_tag    (wb_req_tag[lane]),
      .wb_credit     (wb_credit[lane]),
      .ret_valid     (ret_valid),
      .ret_id        (ret_id),
      .ret_tag       (ret_tag),
      .ret_data      (ret_data)
    );
  end

  // -------------------------------------------------------------------------
  // Bank slices and frame banks B0 to B8
  // -------------------------------------------------------------------------

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    logic             mem_clock_enable;
    logic             mem_select;
    logic             mem_write;
    logic [3:0]       mem_mask;
    logic [8:0]       mem_addr;
    logic [31:0]      mem_wdata;
    logic [31:0]      mem_rdata;
    logic [LANES-1:0] slice_rd_credit;
    logic [LANES-1:0] slice_wb_credit;

    bank_slice #(
      .LANES (LANES),
      .BANK  (bank)
    ) u_slice (
      .clk              (clk),
      .scan_en          (scan_en),
      .reset_n          (reset_n),
      .w_req_valid      (w_req_valid),
      .w_req_bank       (w_req_bank),
      .w_req_addr       (w_req_addr),
      .w_req_lane       (w_req_lane),
      .w_req_data       (w_req_data),
      .w_credit         (w_credit[bank]),
      .p_req_valid      (p_req_valid),
      .p_req_bank       (p_req_bank),
      .p_req_addr       (p_req_addr),
      .p_req_tag        (p_req_tag),
      .p_credit         (p_credit[bank]),
      .rd_req_valid     (rd_req_valid),
      .rd_req_bank      (rd_req_bank),
      .rd_req_addr      (rd_req_addr),
      .rd_req_tag       (rd_req_tag),
      .rd_credit        (slice_rd_credit),
      .wb_req_valid     (wb_req_valid),
      .wb_req_bank      (wb_req_bank),
      .wb_req_write     (wb_req_write),
      .wb_req_addr      (wb_req_addr),
      .wb_req_lane      (wb_req_lane),
      .wb_req_data      (wb_req_data),
      .wb_req_tag       (wb_req_tag),
      .wb_credit        (slice_wb_credit),
      .ret_valid        (ret_valid[bank]),
      .ret_id           (ret_id[bank]),
      .ret_tag          (ret_tag[bank]),
      .ret_data         (ret_data[bank]),
      .mem_clock_enable (mem_clock_enable),
      .mem_select       (mem_select),
      .mem_write        (mem_write),
      .mem_mask         (mem_mask),
      .mem_addr         (mem_addr),
      .mem_wdata        (mem_wdata),
      .mem_rdata        (mem_rdata)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_credit
      assign rd_credit[lane][bank] = slice_rd_credit[lane];
      assign wb_credit[lane][bank] = slice_wb_credit[lane];
    end

    bank_sram u_sram (
      .clk          (clk),
      .clock_enable (mem_clock_enable),
      .test_enable  (scan_en),
      .select       (mem_select),
      .write        (mem_write),
      .mask         (mem_mask),
      .addr         (mem_addr),
      .wdata        (mem_wdata),
      .rdata        (mem_rdata)
    );
  end

  // -------------------------------------------------------------------------
  // Parser
  // -------------------------------------------------------------------------

  logic [2:0]  fifo_wr_valid;
  logic [31:0] fifo_wr_data;
  logic [2:0]  fifo_wr_ready;

  parser u_parser (
    .clk            (parser_clk),
    .reset_n        (reset_n),
    .start          (decode_done),
    .rows           (frame_rows),
    .kcode          (frame_kcode),
    .services       (frame_services),
    .setup_new      (frame_new),
    .rows_failed    (rows_failed),
    .rows_corrected (rows_corrected),
    .erase_count    (erase_count),
    .decode_cycles  (decode_cycles),
    .row_interval   (row_interval),
    .busy           (parse_busy),
    .column         (parse_column),
    .p_req_valid    (p_req_valid),
    .p_req_bank     (p_req_bank),
    .p_req_addr     (p_req_addr),
    .p_req_tag      (p_req_tag),
    .p_credit       (p_credit),
    .ret_valid      (ret_valid),
    .ret_id         (ret_id),
    .ret_tag        (ret_tag),
    .ret_data       (ret_data),
    .fifo_wr_valid  (fifo_wr_valid),
    .fifo_wr_data   (fifo_wr_data),
    .fifo_wr_ready  (fifo_wr_ready)
  );

  // -------------------------------------------------------------------------
  // Unit FIFOs F0 (video), F1 (audio), F2 (data and status)
  // -------------------------------------------------------------------------

  logic [2:0]       fifo_rd_valid;
  logic [2:0][31:0] fifo_rd_data;
  logic [2:0]       fifo_rd_pop;

  for (genvar fifo = 0; fifo < 3; fifo++) begin : gen_fifo
    unit_fifo u_fifo (
      .clk      (clk),
      .scan_en  (scan_en),
      .reset_n  (reset_n),
      .wr_valid (fifo_wr_valid[fifo]),
      .wr_data  (fifo_wr_data),
      .wr_ready (fifo_wr_ready[fifo]),
      .rd_valid (fifo_rd_valid[fifo]),
      .rd_data  (fifo_rd_data[fifo]),
      .rd_pop   (fifo_rd_pop[fifo])
    );
  end

  // -------------------------------------------------------------------------
  // Transport port
  // -------------------------------------------------------------------------

  transport_port u_transport_port (
    .clk           (clk),
    .clk_div4      (clk_div4),
    .reset_n       (reset_n),
    .div4_edge     (div4_edge),
    .fifo_rd_valid (fifo_rd_valid),
    .fifo_rd_data  (fifo_rd_data),
    .fifo_rd_pop   (fifo_rd_pop),
    .tp_data       (tp_data),
    .tp_valid      (tp_valid),
    .tp_start      (tp_start),
    .tp_type       (tp_type),
    .tp_service    (tp_service),
    .tp_ready      (tp_ready)
  );

endmodule
