// =============================================================================
// pair_switch.sv - egress packing and peer steering partition
// =============================================================================

module pair_switch
  import are_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic [SWITCH_CHAINS-1:0]     scan_in,
  output logic [SWITCH_CHAINS-1:0]     scan_out,

  input  logic                         config_clear_status,
  output logic [PEERS*TILE_BITS-1:0]   status_peer_tile,
  output logic [PEERS-1:0]             status_peer_seen,
  input  logic                         peer0_valid,
  input  logic                         peer0_last,
  input  logic [FLIT_BITS-1:0]         peer0_data,
  output logic                         peer0_credit,
  input  logic                         peer1_valid,
  input  logic                         peer1_last,
  input  logic [FLIT_BITS-1:0]         peer1_data,
  output logic                         peer1_credit,
  input  logic                         peer2_valid,
  input  logic                         peer2_last,
  input  logic [FLIT_BITS-1:0]         peer2_data,
  output logic                         peer2_credit,
  output logic                         egress_valid,
  output logic                         egress_last,
  output logic [FLIT_BITS-1:0]         egress_data,
  input  logic                         egress_credit,

  input  logic                         slice0_local_valid,
  input  logic [LOCAL_WORD_BITS-1:0]   slice0_local_data,
  output logic                         slice0_egress_credit,
  output logic [PEERS-1:0]             slice0_peer_valid,
  output logic [PEERS*QUEUE_WORD_BITS-1:0] slice0_peer_data,
  input  logic [PEERS-1:0]             slice0_peer_credit,

  input  logic                         slice1_local_valid,
  input  logic [LOCAL_WORD_BITS-1:0]   slice1_local_data,
  output logic                         slice1_egress_credit,
  output logic [PEERS-1:0]             slice1_peer_valid,
  output logic [PEERS*QUEUE_WORD_BITS-1:0] slice1_peer_data,
  input  logic [PEERS-1:0]             slice1_peer_credit,

  input  logic                         slice2_local_valid,
  input  logic [LOCAL_WORD_BITS-1:0]   slice2_local_data,
  output logic                         slice2_egress_credit,
  output logic [PEERS-1:0]             slice2_peer_valid,
  output logic [PEERS*QUEUE_WORD_BITS-1:0] slice2_peer_data,
  input  logic [PEERS-1:0]             slice2_peer_credit,

  input  logic                         slice3_local_valid,
  input  logic [LOCAL_WORD_BITS-1:0]   slice3_local_data,
  output logic                         slice3_egress_credit,
  output logic [PEERS-1:0]             slice3_peer_valid,
  output logic [PEERS*QUEUE_WORD_BITS-1:0] slice3_peer_data,
  input  logic [PEERS-1:0]             slice3_peer_credit
);

  // ---------------------------------------------------------------------------
  // Reset and test
  // ---------------------------------------------------------------------------
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // The chains are stitched after synthesis
  assign scan_out = '0;

  // Seen bits hold from reset, and tlast carries nothing the header lacks
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{scan_in, config_clear_status, peer0_last, peer1_last, peer2_last};
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Peer flit entries
  // ---------------------------------------------------------------------------
  logic [PEERS-1:0]                                  flit_valid;
  logic [PEERS-1:0]                                  flit_sequence;
  logic [PEERS-1:0][SLICES-1:0][FLIT_PAIRS-1:0]      flit_slice_pairs;
  logic [PEERS-1:0][SLICES-1:0]                      flit_end_flags;
  logic [PEERS-1:0][TILE_BITS-1:0]                   flit_tile;
  logic [PEERS-1:0][FLIT_PAIRS-1:0][PAIR_BITS-1:0]   flit_pairs;
  logic [PEERS-1:0]                                  flit_pop;
  logic [PEERS-1:0][TILE_BITS-1:0]                   peer_tile;
  logic [PEERS-1:0]                                  peer_seen;

  flit_input_buffer u_flit_input_buffer_0 (
    .clk              (clk),
    .rst              (rst_q),
    .scan_en          (scan_en),
    .peer_valid       (peer0_valid),
    .peer_data        (peer0_data),
    .peer_credit      (peer0_credit),
    .head_valid       (flit_valid[0]),
    .head_sequence    (flit_sequence[0]),
    .head_slice_pairs (flit_slice_pairs[0]),
    .head_end_flags   (flit_end_flags[0]),
    .head_tile        (flit_tile[0]),
    .head_pairs       (flit_pairs[0]),
    .pop              (flit_pop[0]),
    .status_tile      (peer_tile[0]),
    .status_seen      (peer_seen[0])
  );

  flit_input_buffer u_flit_input_buffer_1 (
    .clk              (clk),
    .rst              (rst_q),
    .scan_en          (scan_en),
    .peer_valid       (peer1_valid),
    .peer_data        (peer1_data),
    .peer_credit      (peer1_credit),
    .head_valid       (flit_valid[1]),
    .head_sequence    (flit_sequence[1]),
    .head_slice_pairs (flit_slice_pairs[1]),
    .head_end_flags   (flit_end_flags[1]),
    .head_tile        (flit_tile[1]),
    .head_pairs       (flit_pairs[1]),
    .pop              (flit_pop[1]),
    .status_tile      (peer_tile[1]),
    .status_seen      (peer_seen[1])
  );

  flit_input_buffer u_flit_input_buffer_2 (
    .clk              (clk),
    .rst              (rst_q),
    .scan_en          (scan_en),
    .peer_valid       (peer2_valid),
    .peer_data        (peer2_data),
    .peer_credit      (peer2_credit),
    .head_valid       (flit_valid[2]),
    .head_sequence    (flit_sequence[2]),
    .head_slice_pairs (flit_slice_pairs[2]),
    .head_end_flags   (flit_end_flags[2]),
    .head_tile        (flit_tile[2]),
    .head_pairs       (flit_pairs[2]),
    .pop              (flit_pop[2]),
    .status_tile      (peer_tile[2]),
    .status_seen      (peer_seen[2])
  );

  // Status port register, by the status pins
  logic [PEERS*TILE_BITS-1:0] status_peer_tile_q;
  logic [PEERS-1:0]           status_peer_seen_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      status_peer_seen_q <= '0;
    end else begin
      status_peer_seen_q <= peer_seen;
    end
  end

  always_ff @(posedge clk) begin
    status_peer_tile_q <= peer_tile;
  end

  assign status_peer_tile = status_peer_tile_q;
  assign status_peer_seen = status_peer_seen_q;

  // ---------------------------------------------------------------------------
  // Peer unpackers
  // ---------------------------------------------------------------------------
  logic [PEERS-1:0][SLICES-1:0]                      fifo_full;
  logic [PEERS-1:0][SLICES-1:0]                      fifo_write_valid;
  logic [PEERS-1:0][SLICES-1:0][QUEUE_WORD_BITS-1:0] fifo_write_word;

  peer_unpacker u_peer_unpacker_0 (
    .clk              (clk),
    .rst              (rst_q),
    .head_valid       (flit_valid[0]),
    .head_sequence    (flit_sequence[0]),
    .head_slice_pairs (flit_slice_pairs[0]),
    .head_end_flags   (flit_end_flags[0]),
    .head_tile        (flit_tile[0]),
    .head_pairs       (flit_pairs[0]),
    .pop              (flit_pop[0]),
    .fifo_full        (fifo_full[0]),
    .write_valid      (fifo_write_valid[0]),
    .write_word       (fifo_write_word[0])
  );

  peer_unpacker u_peer_unpacker_1 (
    .clk              (clk),
    .rst              (rst_q),
    .head_valid       (flit_valid[1]),
    .head_sequence    (flit_sequence[1]),
    .head_slice_pairs (flit_slice_pairs[1]),
    .head_end_flags   (flit_end_flags[1]),
    .head_tile        (flit_tile[1]),
    .head_pairs       (flit_pairs[1]),
    .pop              (flit_pop[1]),
    .fifo_full        (fifo_full[1]),
    .write_valid      (fifo_write_valid[1]),
    .write_word       (fifo_write_word[1])
  );

  peer_unpacker u_peer_unpacker_2 (
    .clk              (clk),
    .rst              (rst_q),
    .head_valid       (flit_valid[2]),
    .head_sequence    (flit_sequence[2]),
    .head_slice_pairs (flit_slice_pairs[2]),
    .head_end_flags   (flit_end_flags[2]),
    .head_tile        (flit_tile[2]),
    .head_pairs       (flit_pairs[2]),
    .pop              (flit_pop[2]),
    .fifo_full        (fifo_full[2]),
    .write_valid      (fifo_write_valid[2]),
    .write_word       (fifo_write_word[2])
  );

  // ---------------------------------------------------------------------------
  // Peer FIFOs
  // ---------------------------------------------------------------------------
  peer_fifo u_peer_fifo_0_0 (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .write_valid  (fifo_write_valid[0][0]),
    .write_word   (fifo_write_word[0][0]),
    .full         (fifo_full[0][0]),
    .slice_valid  (slice0_peer_valid[0]),
    .slice_data   (slice0_peer_data[0*QUEUE_WORD_BITS +: QUEUE_WORD_BITS]),
    .slice_credit (slice0_peer_credit[0])
  );

  peer_fifo u_peer_fifo_0_1 (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .write_valid  (fifo_write_valid[0][1]),
    .write_word   (fifo_write_word[0][1]),
    .full         (fifo_full[0][1]),
    .slice_valid  (slice1_peer_valid[0]),
    .slice_data   (slice1_peer_data[0*QUEUE_WORD_BITS +: QUEUE_WORD_BITS]),
    .slice_credit (slice1_peer_credit[0])
  );

  peer_fifo u_peer_fifo_0_2 (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .write_valid  (fifo_write_valid[0][2]),
    .write_word   (fifo_write_word[0][2]),
    .full         (fifo_full[0][2]),
    .slice_valid  (slice2_peer_valid[0]),
    .slice_data   (slice2_peer_data[0*QUEUE_WORD_BITS +: QUEUE_WORD_BITS]),
    .slice_credit (slice2_peer_credit[0])
  );

  peer_fifo u_peer_fifo_0_3 (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .write_valid  (fifo_write_valid[0][3]),
    .write_word   (fifo_write_word[0][3]),
    .full         (fifo_full[0][3]),
    .slice_valid  (slice3_peer_valid[0]),
    .slice_data   (slice3_peer_data[0*QUEUE_WORD_BITS +: QUEUE_WORD_BITS]),
    .slice_credit (slice3_peer_credit[0])
  );

  peer_fifo u_peer_fifo_1_0 (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .write_valid  (fifo_write_valid[1][0]),
    .write_word   (fifo_write_word[1][0]),
    .full         (fifo_full[1][0]),
    .slice_valid  (slice0_peer_valid[1]),
    .slice_data   (slice0_peer_data[1*QUEUE_WORD_BITS +: QUEUE_WORD_BITS]),
    .slice_credit (slice0_peer_credit[1])
  );

  peer_fifo u_peer_fifo_1_1 (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .write_valid  (fifo_write_valid[1][1]),
    .write_word   (fifo_write_word[1][1]),
    .full         (fifo_full[1][1]),
    .slice_valid  (slice1_peer_valid[1]),
    .slice_data   (slice1_peer_data[1*QUEUE_WORD_BITS +: QUEUE_WORD_BITS]),
    .slice_credit (slice1_peer_credit[1])
  );

  peer_fifo u_peer_fifo_1_2 (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .write_valid  (fifo_write_valid[1][2]),
    .write_word   (fifo_write_word[1][2]),
    .full         (fifo_full[1][2]),
    .slice_valid  (slice2_peer_valid[1]),
    .slice_data   (slice2_peer_data[1*QUEUE_WORD_BITS +: QUEUE_WORD_BITS]),
    .slice_credit (slice2_peer_credit[1])
  );

  peer_fifo u_peer_fifo_1_3 (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .write_valid  (fifo_write_valid[1][3]),
    .write_word   (fifo_write_word[1][3]),
    .full         (fifo_full[1][3]),
    .slice_valid  (slice3_peer_valid[1]),
    .slice_data   (slice3_peer_data[1*QUEUE_WORD_BITS +: QUEUE_WORD_BITS]),
    .slice_credit (slice3_peer_credit[1])
  );

  peer_fifo u_peer_fifo_2_0 (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .write_valid  (fifo_write_valid[2][0]),
    .write_word   (fifo_write_word[2][0]),
    .full         (fifo_full[2][0]),
    .slice_valid  (slice0_peer_valid[2]),
    .slice_data   (slice0_peer_data[2*QUEUE_WORD_BITS +: QUEUE_WORD_BITS]),
    .slice_credit (slice0_peer_credit[2])
  );

  peer_fifo u_peer_fifo_2_1 (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .write_valid  (fifo_write_valid[2][1]),
    .write_word   (fifo_write_word[2][1]),
    .full         (fifo_full[2][1]),
    .slice_valid  (slice1_peer_valid[2]),
    .slice_data   (slice1_peer_data[2*QUEUE_WORD_BITS +: QUEUE_WORD_BITS]),
    .slice_credit (slice1_peer_credit[2])
  );

  peer_fifo u_peer_fifo_2_2 (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .write_valid  (fifo_write_valid[2][2]),
    .write_word   (fifo_write_word[2][2]),
    .full         (fifo_full[2][2]),
    .slice_valid  (slice2_peer_valid[2]),
    .slice_data   (slice2_peer_data[2*QUEUE_WORD_BITS +: QUEUE_WORD_BITS]),
    .slice_credit (slice2_peer_credit[2])
  );

  peer_fifo u_peer_fifo_2_3 (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .write_valid  (fifo_write_valid[2][3]),
    .write_word   (fifo_write_word[2][3]),
    .full         (fifo_full[2][3]),
    .slice_valid  (slice3_peer_valid[2]),
    .slice_data   (slice3_peer_data[2*QUEUE_WORD_BITS +: QUEUE_WORD_BITS]),
    .slice_credit (slice3_peer_credit[2])
  );

  // ---------------------------------------------------------------------------
  // Egress buffers
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]                      head_valid;
  logic [SLICES-1:0][LOCAL_WORD_BITS-1:0] head_word;
  logic [SLICES-1:0]                      more_words;
  logic [SLICES-1:0]                      head_pop;

  egress_buffer #(
    .SLICE (2'd0)
  ) u_egress_buffer_0 (
    .clk           (clk),
    .rst           (rst_q),
    .scan_en       (scan_en),
    .local_valid   (slice0_local_valid),
    .local_data    (slice0_local_data),
    .egress_credit (slice0_egress_credit),
    .head_valid    (head_valid[0]),
    .head_word     (head_word[0]),
    .more_words    (more_words[0]),
    .pop           (head_pop[0])
  );

  egress_buffer #(
    .SLICE (2'd1)
  ) u_egress_buffer_1 (
    .clk           (clk),
    .rst           (rst_q),
    .scan_en       (scan_en),
    .local_valid   (slice1_local_valid),
    .local_data    (slice1_local_data),
    .egress_credit (slice1_egress_credit),
    .head_valid    (head_valid[1]),
    .head_word     (head_word[1]),
    .more_words    (more_words[1]),
    .pop           (head_pop[1])
  );

  egress_buffer #(
    .SLICE (2'd2)
  ) u_egress_buffer_2 (
    .clk           (clk),
    .rst           (rst_q),
    .scan_en       (scan_en),
    .local_valid   (slice2_local_valid),
    .local_data    (slice2_local_data),
    .egress_credit (slice2_egress_credit),
    .head_valid    (head_valid[2]),
    .head_word     (head_word[2]),
    .more_words    (more_words[2]),
    .pop           (head_pop[2])
  );

  egress_buffer #(
    .SLICE (2'd3)
  ) u_egress_buffer_3 (
    .clk           (clk),
    .rst           (rst_q),
    .scan_en       (scan_en),
    .local_valid   (slice3_local_valid),
    .local_data    (slice3_local_data),
    .egress_credit (slice3_egress_credit),
    .head_valid    (head_valid[3]),
    .head_word     (head_word[3]),
    .more_words    (more_words[3]),
    .pop           (head_pop[3])
  );

  // ---------------------------------------------------------------------------
  // Flit packer
  // ---------------------------------------------------------------------------
  flit_packer u_flit_packer (
    .clk           (clk),
    .rst           (rst_q),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_word     (head_word),
    .more_words    (more_words),
    .pop           (head_pop),
    .egress_valid  (egress_valid),
    .egress_last   (egress_last),
    .egress_data   (egress_data),
    .egress_credit (egress_credit)
  );

endmodule
