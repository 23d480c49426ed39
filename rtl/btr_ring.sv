// Symbol ring: 16 banks, four per carrier, holding the last three symbols of every carrier.
// Ingress beats and exponent words are written with priority over the read port and the demapper,
// which reach the banks through in-order issue queues and share one output register per column.
// A read takes the path request register, transport (queue head), SRAM address register, SRAM
// read, bank output register with column mux, return transport and response register, so data
// leaves six edges after acceptance when its bank is free.
module btr_ring
  import lundy_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  // Ingress beats
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [1:0]   ing_carrier,
  input  logic [3:0]   ing_subframe,
  input  logic [3:0]   ing_symbol,
  input  logic [8:0]   ing_beat,
  input  logic         ing_first,
  input  logic         ing_last,
  input  logic         ing_good,
  input  logic         ing_write,
  input  logic [127:0] ing_data,
  input  logic [5:0]   ing_exp,
  input  logic         claim_valid,
  input  logic [1:0]   claim_carrier,
  input  logic [3:0]   claim_subframe,
  input  logic [3:0]   claim_symbol,

  // Read port
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [1:0]   rd_req_carrier,
  input  logic [3:0]   rd_req_subframe,
  input  logic [3:0]   rd_req_symbol,
  input  logic [8:0]   rd_req_word,
  output logic         rd_rsp_valid,
  output logic [127:0] rd_rsp_data,
  output logic         rd_rsp_error,

  // Demapper reads
  input  logic         dm_rd_valid,
  output logic         dm_rd_ready,
  input  logic [1:0]   dm_rd_carrier,
  input  logic [3:0]   dm_rd_subframe,
  input  logic [3:0]   dm_rd_symbol,
  input  logic [8:0]   dm_rd_word,
  output logic         dm_rsp_valid,
  output logic [127:0] dm_rsp_data,
  output logic         dm_rsp_error,

  // Slot events
  output logic         slot_done_valid,
  output logic [1:0]   slot_done_carrier,
  output logic [3:0]   slot_done_subframe,
  output logic [3:0]   slot_done_symbol
);

  logic [1:0]        write_valid;
  logic [1:0][3:0]   write_bank;
  logic [1:0][7:0]   write_address;
  logic [1:0][127:0] write_data;
  logic         first_valid;
  logic [1:0]   first_carrier;
  logic [1:0]   first_slot;
  logic         complete;
  logic [1:0]   complete_carrier;
  logic [1:0]   complete_slot;
  logic [7:0]   complete_tag;

  logic [CARRIERS-1:0][RING_SLOTS-1:0]       slot_readable;
  logic [CARRIERS-1:0][RING_SLOTS-1:0][7:0]  slot_tag;
  logic [CARRIERS-1:0][RING_SLOTS-1:0]       read_busy;
  logic [CARRIERS-1:0][RING_SLOTS-1:0]       demap_busy;

  logic       read_head_valid;
  logic       read_head_error;
  logic [3:0] read_head_bank;
  logic [7:0] read_head_address;
  logic       read_grant;
  logic       demap_head_valid;
  logic       demap_head_error;
  logic [3:0] demap_head_bank;
  logic [7:0] demap_head_address;
  logic       demap_grant;

  logic [RING_BANKS-1:0]             bank_access;
  logic [RING_BANKS-1:0]             bank_write;
  logic [RING_BANKS-1:0][7:0]        bank_address;
  logic [RING_BANKS-1:0]             bank_read_owner;
  logic [RING_BANKS-1:0]             bank_demap_owner;
  logic [RING_BANKS-1:0][127:0]      bank_read_data;
  logic [RING_BANKS-1:0]             bank_read_valid;
  logic [RING_BANKS-1:0]             bank_demap_valid;
  logic [CARRIERS-1:0][127:0]        column_data;
  logic [CARRIERS-1:0]               column_read_owner;
  logic [CARRIERS-1:0]               column_demap_owner;

  // Write side
  btr_ring_write u_write (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .beat_valid             (ing_valid),
    .beat_ready             (ing_ready),
    .beat_carrier           (ing_carrier),
    .beat_subframe          (ing_subframe),
    .beat_symbol            (ing_symbol),
    .beat_index             (ing_beat),
    .beat_first             (ing_first),
    .beat_last              (ing_last),
    .beat_good              (ing_good),
    .beat_write             (ing_write),
    .beat_data              (ing_data),
    .beat_exponent          (ing_exp),
    .read_busy              (read_busy | demap_busy),
    .write_valid            (write_valid),
    .write_bank             (write_bank),
    .write_address          (write_address),
    .write_data             (write_data),
    .first_valid            (first_valid),
    .first_carrier          (first_carrier),
    .first_slot             (first_slot),
    .complete               (complete),
    .complete_carrier       (complete_carrier),
    .complete_slot          (complete_slot),
    .complete_tag           (complete_tag)
  );

  // Slot table
  btr_ring_tags u_tags (
    .clk                (clk),
    .rst_n              (rst_n),
    .claim_valid        (claim_valid),
    .claim_carrier      (claim_carrier),
    .claim_tag          ({claim_subframe, claim_symbol}),
    .first_valid        (first_valid),
    .first_carrier      (first_carrier),
    .first_slot         (first_slot),
    .complete           (complete),
    .complete_carrier   (complete_carrier),
    .complete_slot      (complete_slot),
    .complete_tag       (complete_tag),
    .slot_readable      (slot_readable),
    .slot_tag           (slot_tag),
    .slot_done_valid    (slot_done_valid),
    .slot_done_carrier  (slot_done_carrier),
    .slot_done_subframe (slot_done_subframe),
    .slot_done_symbol   (slot_done_symbol)
  );

  // Read port and demapper front ends
  btr_ring_port u_read_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (rd_req_valid),
    .req_ready     (rd_req_ready),
    .req_carrier   (rd_req_carrier),
    .req_subframe  (rd_req_subframe),
    .req_symbol    (rd_req_symbol),
    .req_word      (rd_req_word),
    .slot_readable (slot_readable),
    .slot_tag      (slot_tag),
    .claim_valid   (claim_valid),
    .claim_carrier (claim_carrier),
    .claim_tag     ({claim_subframe, claim_symbol}),
    .head_valid    (read_head_valid),
    .head_error    (read_head_error),
    .head_bank     (read_head_bank),
    .head_address  (read_head_address),
    .head_grant    (read_grant),
    .slot_busy     (read_busy)
  );

  btr_ring_port u_demap_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (dm_rd_valid),
    .req_ready     (dm_rd_ready),
    .req_carrier   (dm_rd_carrier),
    .req_subframe  (dm_rd_subframe),
    .req_symbol    (dm_rd_symbol),
    .req_word      (dm_rd_word),
    .slot_readable (slot_readable),
    .slot_tag      (slot_tag),
    .claim_valid   (claim_valid),
    .claim_carrier (claim_carrier),
    .claim_tag     ({claim_subframe, claim_symbol}),
    .head_valid    (demap_head_valid),
    .head_error    (demap_head_error),
    .head_bank     (demap_head_bank),
    .head_address  (demap_head_address),
    .head_grant    (demap_grant),
    .slot_busy     (demap_busy)
  );

  // Bank arbitration
  btr_ring_arbiter u_arbiter (
    .write_valid            (write_valid),
    .write_bank             (write_bank),
    .write_address          (write_address),
    .read_valid             (read_head_valid),
    .read_error             (read_head_error),
    .read_bank              (read_head_bank),
    .read_address           (read_head_address),
    .read_grant             (read_grant),
    .demap_valid            (demap_head_valid),
    .demap_error            (demap_head_error),
    .demap_bank             (demap_head_bank),
    .demap_address          (demap_head_address),
    .demap_grant            (demap_grant),
    .bank_access            (bank_access),
    .bank_write             (bank_write),
    .bank_address           (bank_address),
    .bank_read_owner        (bank_read_owner),
    .bank_demap_owner       (bank_demap_owner)
  );

  // Banks, carrier c in banks 4c to 4c+3
  btr_ring_bank u_bank_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .access      (bank_access[0]),
    .write       (bank_write[0]),
    .address     (bank_address[0]),
    .read_owner  (bank_read_owner[0]),
    .demap_owner (bank_demap_owner[0]),
    .write_data  (write_data[0]),
    .read_data   (bank_read_data[0]),
    .read_valid  (bank_read_valid[0]),
    .demap_valid (bank_demap_valid[0])
  );

  btr_ring_bank u_bank_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .access      (bank_access[1]),
    .write       (bank_write[1]),
    .address     (bank_address[1]),
    .read_owner  (bank_read_owner[1]),
    .demap_owner (bank_demap_owner[1]),
    .write_data  (write_data[1]),
    .read_data   (bank_read_data[1]),
    .read_valid  (bank_read_valid[1]),
    .demap_valid (bank_demap_valid[1])
  );

  btr_ring_bank u_bank_2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .access      (bank_access[2]),
    .write       (bank_write[2]),
    .address     (bank_address[2]),
    .read_owner  (bank_read_owner[2]),
    .demap_owner (bank_demap_owner[2]),
    .write_data  (write_data[0]),
    .read_data   (bank_read_data[2]),
    .read_valid  (bank_read_valid[2]),
    .demap_valid (bank_demap_valid[2])
  );

  btr_ring_bank u_bank_3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .access      (bank_access[3]),
    .write       (bank_write[3]),
    .address     (bank_address[3]),
    .read_owner  (bank_read_owner[3]),
    .demap_owner (bank_demap_owner[3]),
    .write_data  (write_data[1]),
    .read_data   (bank_read_data[3]),
    .read_valid  (bank_read_valid[3]),
    .demap_valid (bank_demap_valid[3])
  );

  btr_ring_bank u_bank_4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .access      (bank_access[4]),
    .write       (bank_write[4]),
    .address     (bank_address[4]),
    .read_owner  (bank_read_owner[4]),
    .demap_owner (bank_demap_owner[4]),
    .write_data  (write_data[0]),
    .read_data   (bank_read_data[4]),
    .read_valid  (bank_read_valid[4]),
    .demap_valid (bank_demap_valid[4])
  );

  btr_ring_bank u_bank_5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .access      (bank_access[5]),
    .write       (bank_write[5]),
    .address     (bank_address[5]),
    .read_owner  (bank_read_owner[5]),
    .demap_owner (bank_demap_owner[5]),
    .write_data  (write_data[1]),
    .read_data   (bank_read_data[5]),
    .read_valid  (bank_read_valid[5]),
    .demap_valid (bank_demap_valid[5])
  );

  btr_ring_bank u_bank_6 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .access      (bank_access[6]),
    .write       (bank_write[6]),
    .address     (bank_address[6]),
    .read_owner  (bank_read_owner[6]),
    .demap_owner (bank_demap_owner[6]),
    .write_data  (write_data[0]),
    .read_data   (bank_read_data[6]),
    .read_valid  (bank_read_valid[6]),
    .demap_valid (bank_demap_valid[6])
  );

  btr_ring_bank u_bank_7 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .access      (bank_access[7]),
    .write       (bank_write[7]),
    .address     (bank_address[7]),
    .read_owner  (bank_read_owner[7]),
    .demap_owner (bank_demap_owner[7]),
    .write_data  (write_data[1]),
    .read_data   (bank_read_data[7]),
    .read_valid  (bank_read_valid[7]),
    .demap_valid (bank_demap_valid[7])
  );

  btr_ring_bank u_bank_8 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .access      (bank_access[8]),
    .write       (bank_write[8]),
    .address     (bank_address[8]),
    .read_owner  (bank_read_owner[8]),
    .demap_owner (bank_demap_owner[8]),
    .write_data  (write_data[0]),
    .read_data   (bank_read_data[8]),
    .read_valid  (bank_read_valid[8]),
    .demap_valid (bank_demap_valid[8])
  );

  btr_ring_bank u_bank_9 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .access      (bank_access[9]),
    .write       (bank_write[9]),
    .address     (bank_address[9]),
    .read_owner  (bank_read_owner[9]),
    .demap_owner (bank_demap_owner[9]),
    .write_data  (write_data[1]),
    .read_data   (bank_read_data[9]),
    .read_valid  (bank_read_valid[9]),
    .demap_valid (bank_demap_valid[9])
  );

  btr_ring_bank u_bank_10 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .access      (bank_access[10]),
    .write       (bank_write[10]),
    .address     (bank_address[10]),
    .read_owner  (bank_read_owner[10]),
    .demap_owner (bank_demap_owner[10]),
    .write_data  (write_data[0]),
    .read_data   (bank_read_data[10]),
    .read_valid  (bank_read_valid[10]),
    .demap_valid (bank_demap_valid[10])
  );

  btr_ring_bank u_bank_11 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .access      (bank_access[11]),
    .write       (bank_write[11]),
    .address     (bank_address[11]),
    .read_owner  (bank_read_owner[11]),
    .demap_owner (bank_demap_owner[11]),
    .write_data  (write_data[1]),
    .read_data   (bank_read_data[11]),
    .read_valid  (bank_read_valid[11]),
    .demap_valid (bank_demap_valid[11])
  );

  btr_ring_bank u_bank_12 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .access      (bank_access[12]),
    .write       (bank_write[12]),
    .address     (bank_address[12]),
    .read_owner  (bank_read_owner[12]),
    .demap_owner (bank_demap_owner[12]),
    .write_data  (write_data[0]),
    .read_data   (bank_read_data[12]),
    .read_valid  (bank_read_valid[12]),
    .demap_valid (bank_demap_valid[12])
  );

  btr_ring_bank u_bank_13 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .access      (bank_access[13]),
    .write       (bank_write[13]),
    .address     (bank_address[13]),
    .read_owner  (bank_read_owner[13]),
    .demap_owner (bank_demap_owner[13]),
    .write_data  (write_data[1]),
    .read_data   (bank_read_data[13]),
    .read_valid  (bank_read_valid[13]),
    .demap_valid (bank_demap_valid[13])
  );

  btr_ring_bank u_bank_14 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .access      (bank_access[14]),
    .write       (bank_write[14]),
    .address     (bank_address[14]),
    .read_owner  (bank_read_owner[14]),
    .demap_owner (bank_demap_owner[14]),
    .write_data  (write_data[0]),
    .read_data   (bank_read_data[14]),
    .read_valid  (bank_read_valid[14]),
    .demap_valid (bank_demap_valid[14])
  );

  btr_ring_bank u_bank_15 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .access      (bank_access[15]),
    .write       (bank_write[15]),
    .address     (bank_address[15]),
    .read_owner  (bank_read_owner[15]),
    .demap_owner (bank_demap_owner[15]),
    .write_data  (write_data[1]),
    .read_data   (bank_read_data[15]),
    .read_valid  (bank_read_valid[15]),
    .demap_valid (bank_demap_valid[15])
  );

  // Column output registers
  btr_ring_column u_column_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .bank_data   (bank_read_data[3:0]),
    .read_valid  (bank_read_valid[3:0]),
    .demap_valid (bank_demap_valid[3:0]),
    .data        (column_data[0]),
    .read_owner  (column_read_owner[0]),
    .demap_owner (column_demap_owner[0])
  );

  btr_ring_column u_column_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .bank_data   (bank_read_data[7:4]),
    .read_valid  (bank_read_valid[7:4]),
    .demap_valid (bank_demap_valid[7:4]),
    .data        (column_data[1]),
    .read_owner  (column_read_owner[1]),
    .demap_owner (column_demap_owner[1])
  );

  btr_ring_column u_column_2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .bank_data   (bank_read_data[11:8]),
    .read_valid  (bank_read_valid[11:8]),
    .demap_valid (bank_demap_valid[11:8]),
    .data        (column_data[2]),
    .read_owner  (column_read_owner[2]),
    .demap_owner (column_demap_owner[2])
  );

  btr_ring_column u_column_3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .bank_data   (bank_read_data[15:12]),
    .read_valid  (bank_read_valid[15:12]),
    .demap_valid (bank_demap_valid[15:12]),
    .data        (column_data[3]),
    .read_owner  (column_read_owner[3]),
    .demap_owner (column_demap_owner[3])
  );

  // Returns
  btr_ring_read_return u_read_return (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue_valid  (read_grant),
    .issue_error  (read_head_error),
    .column_data  (column_data),
    .column_owner (column_read_owner),
    .rsp_valid    (rd_rsp_valid),
    .rsp_data     (rd_rsp_data),
    .rsp_error    (rd_rsp_error)
  );

  btr_ring_demap_return u_demap_return (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue_valid  (demap_grant),
    .issue_error  (demap_head_error),
    .column_data  (column_data),
    .column_owner (column_demap_owner),
    .rsp_valid    (dm_rsp_valid),
    .rsp_data     (dm_rsp_data),
    .rsp_error    (dm_rsp_error)
  );

endmodule
