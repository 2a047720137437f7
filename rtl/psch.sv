// Pull scheduler and sender request queues of one port
module psch #(
  parameter int NUM_SOURCES = 384
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         token_clk,
  input  logic         token_rst_n,

  input  logic         hdr_valid,
  input  logic [127:0] hdr_data,
  output logic         hdr_ready,

  input  logic         desc_valid,
  input  logic [63:0]  desc_data,
  output logic         desc_ready,

  output logic         tok_valid,
  output logic [63:0]  tok_data,
  input  logic         tok_ready,

  output logic         txd_valid,
  output logic [63:0]  txd_data,
  input  logic         txd_ready,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  import psch_pkg::*;

  localparam int SOURCE_BITS = $clog2(NUM_SOURCES);

  // chains are stitched after placement
  assign scan_out = '0;

  // core reset
  logic rst_sync_n;
  logic rst;

  psch_reset_synchronizer u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_sync_n)
  );

  assign rst = ~rst_sync_n;

  // enqueue requests
  logic                   enq_valid;
  logic                   enq_ready;
  logic                   enq_repull;
  logic [SOURCE_BITS-1:0] enq_source;
  logic [LENGTH_BITS-1:0] enq_length;
  logic [PSN_BITS-1:0]    enq_psn;
  logic [CLASS_BITS-1:0]  enq_class;

  // incoming pulls
  logic                  pull_valid;
  logic [CLASS_BITS-1:0] pull_class;

  // configuration requests and responses
  logic        cfg_valid;
  logic        cfg_ready;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [7:0]  cfg_tag;
  logic [31:0] cfg_wdata;
  logic        rsp_valid;
  logic        rsp_ready;
  logic [63:0] rsp_data;

  // register fields
  logic                                       pace_enable;
  logic                                       error_token_enable;
  logic [DEFICIT_BITS-1:0]                    deficit_limit;
  logic [11:0]                                tick_credit;
  logic [7:0]                                 overhead;
  logic [19:0]                                burst_limit;
  logic [NUM_CLASSES-1:0][RING_BASE_BITS-1:0] class_base;
  logic [NUM_CLASSES-1:0][RING_HALF_BITS-1:0] class_half;
  logic [NUM_CLASSES-1:0][COUNT_BITS-1:0]     waiting_count;
  logic [NUM_CLASSES-1:0][COUNT_BITS-1:0]     stored_count;
  logic [NUM_CLASSES-1:0]                     class_empty;

  // indirect quantum access
  logic                    quantum_wr_valid;
  logic [SOURCE_BITS-1:0]  quantum_wr_source;
  logic [DEFICIT_BITS-1:0] quantum_wr_data;
  logic                    quantum_rd_valid;
  logic [SOURCE_BITS-1:0]  quantum_rd_source;
  logic                    quantum_rd_done;
  logic [DEFICIT_BITS-1:0] quantum_rd_data;

  // grants into the paced token FIFO
  logic                   gnt_valid;
  logic                   gnt_repull;
  logic [SOURCE_BITS-1:0] gnt_source;
  logic [LENGTH_BITS-1:0] gnt_length;
  logic [PSN_BITS-1:0]    gnt_psn;
  logic [CLASS_BITS-1:0]  gnt_class;
  logic                   gnt_credit_return;

  // error tokens
  logic                       err_valid;
  logic [2:0]                 err_memory;
  logic [PQ_POINTER_BITS-1:0] err_address;
  logic [HDR_SOURCE_BITS-1:0] err_source;

  // pacing
  logic                   bucket_positive;
  logic                   charge_valid;
  logic [LENGTH_BITS-1:0] charge_length;

  // events for the counters
  logic [NUM_MEMORIES-1:0] ecc_corrected;
  logic [NUM_MEMORIES-1:0] ecc_uncorrectable;
  logic                    repull_event;
  logic                    drop_source;
  logic                    pull_dropped;
  logic                    lost_error;
  logic                    init_done;

  // ingress classifier
  psch_ingress #(
    .NUM_SOURCES (NUM_SOURCES)
  ) u_ingress (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .init_done   (init_done),
    .hdr_valid   (hdr_valid),
    .hdr_data    (hdr_data),
    .hdr_ready   (hdr_ready),
    .enq_valid   (enq_valid),
    .enq_ready   (enq_ready),
    .enq_repull  (enq_repull),
    .enq_source  (enq_source),
    .enq_length  (enq_length),
    .enq_psn     (enq_psn),
    .enq_class   (enq_class),
    .pull_valid  (pull_valid),
    .pull_class  (pull_class),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_tag     (cfg_tag),
    .cfg_wdata   (cfg_wdata),
    .drop_source (drop_source)
  );

  // list engine: pull queue, source table and arbiter
  logic                       sweep_valid;
  logic [6:0]                 sweep_word;
  logic                       head_busy;
  logic                       repull_nonempty;
  logic [PQ_POINTER_BITS-1:0] e2_slot_a;
  logic [PQ_POINTER_BITS-1:0] e2_slot_b;
  logic [PQ_POINTER_BITS-1:0] e2_tail;
  logic                       e2_tail_bad;
  logic                       e2_new_list;
  logic                       e2_append;
  logic                       e2_error;
  logic                       g1_valid;
  logic                       g1_repull;
  logic [SOURCE_BITS-1:0]     g1_source;
  logic                       g2_valid;
  logic                       g2_repull;
  logic [1:0]                 g2_field;
  logic                       g2_forward;
  logic [PQ_POINTER_BITS-1:0] g2_head;
  logic                       g3_valid;
  logic                       g4_enqueue_same;
  logic [PQ_POINTER_BITS-1:0] g4_next;
  logic                       g4_empty;
  logic                       g4_head_error;
  logic                       g4_pq_error;
  logic [SOURCE_BITS-1:0]     g4_pq_source;
  logic [PQ_POINTER_BITS-1:0] g4_slot;
  logic                       commit_valid;
  logic                       commit_repull;
  logic                       commit_dequeue;
  logic                       commit_empty;
  logic                       commit_error;
  logic [SOURCE_BITS-1:0]     commit_source;

  psch_pull_queue #(
    .NUM_SOURCES (NUM_SOURCES)
  ) u_pull_queue (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .init_done            (init_done),
    .enq_valid            (enq_valid),
    .enq_ready            (enq_ready),
    .enq_repull           (enq_repull),
    .enq_source           (enq_source),
    .enq_length           (enq_length),
    .enq_psn              (enq_psn),
    .enq_class            (enq_class),
    .head_busy            (head_busy),
    .e2_slot_a            (e2_slot_a),
    .e2_slot_b            (e2_slot_b),
    .e2_new_list          (e2_new_list),
    .e2_append            (e2_append),
    .e2_error             (e2_error),
    .e2_tail              (e2_tail),
    .repull_nonempty      (repull_nonempty),
    .repull_event         (repull_event),
    .g2_valid             (g2_valid),
    .g2_repull            (g2_repull),
    .g2_forward           (g2_forward),
    .g2_head              (g2_head),
    .g3_valid             (g3_valid),
    .g4_enqueue_same      (g4_enqueue_same),
    .g4_next              (g4_next),
    .g4_empty             (g4_empty),
    .g4_pq_error          (g4_pq_error),
    .g4_pq_source         (g4_pq_source),
    .g4_slot              (g4_slot),
    .g4_head_error        (g4_head_error),
    .commit_valid         (commit_valid),
    .commit_repull        (commit_repull),
    .commit_dequeue       (commit_dequeue),
    .commit_empty         (commit_empty),
    .commit_error         (commit_error),
    .gnt_length           (gnt_length),
    .gnt_psn              (gnt_psn),
    .gnt_class            (gnt_class),
    .ecc_corrected_pq     (ecc_corrected[MEM_PQ]),
    .ecc_uncorrectable_pq (ecc_uncorrectable[MEM_PQ])
  );

  psch_source_table #(
    .NUM_SOURCES (NUM_SOURCES)
  ) u_source_table (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .sweep_valid            (sweep_valid),
    .sweep_word             (sweep_word),
    .enq_valid              (enq_valid),
    .enq_ready              (enq_ready),
    .enq_repull             (enq_repull),
    .enq_source             (enq_source),
    .e2_slot_a              (e2_slot_a),
    .e2_slot_b              (e2_slot_b),
    .e2_new_list            (e2_new_list),
    .e2_append              (e2_append),
    .e2_error               (e2_error),
    .e2_tail                (e2_tail),
    .e2_tail_bad            (e2_tail_bad),
    .g1_valid               (g1_valid),
    .g1_repull              (g1_repull),
    .g1_source              (g1_source),
    .g2_valid               (g2_valid),
    .g2_repull              (g2_repull),
    .g2_field               (g2_field),
    .g2_forward             (g2_forward),
    .g2_head                (g2_head),
    .commit_valid           (commit_valid),
    .commit_repull          (commit_repull),
    .commit_dequeue         (commit_dequeue),
    .commit_empty           (commit_empty),
    .commit_source          (commit_source),
    .g4_next                (g4_next),
    .g4_head_error          (g4_head_error),
    .head_busy              (head_busy),
    .ecc_corrected_head     (ecc_corrected[MEM_HEAD]),
    .ecc_corrected_tail     (ecc_corrected[MEM_TAIL]),
    .ecc_uncorrectable_head (ecc_uncorrectable[MEM_HEAD]),
    .ecc_uncorrectable_tail (ecc_uncorrectable[MEM_TAIL])
  );

  psch_arbiter #(
    .NUM_SOURCES (NUM_SOURCES)
  ) u_arbiter (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .enq_valid              (enq_valid),
    .enq_ready              (enq_ready),
    .enq_repull             (enq_repull),
    .enq_source             (enq_source),
    .e2_tail_bad            (e2_tail_bad),
    .e2_new_list            (e2_new_list),
    .e2_append              (e2_append),
    .e2_error               (e2_error),
    .deficit_limit          (deficit_limit),
    .quantum_wr_valid       (quantum_wr_valid),
    .quantum_wr_source      (quantum_wr_source),
    .quantum_wr_data        (quantum_wr_data),
    .quantum_rd_valid       (quantum_rd_valid),
    .quantum_rd_source      (quantum_rd_source),
    .quantum_rd_done        (quantum_rd_done),
    .quantum_rd_data        (quantum_rd_data),
    .init_done              (init_done),
    .sweep_valid            (sweep_valid),
    .sweep_word             (sweep_word),
    .repull_nonempty        (repull_nonempty),
    .head_busy              (head_busy),
    .g1_valid               (g1_valid),
    .g1_repull              (g1_repull),
    .g1_source              (g1_source),
    .g2_valid               (g2_valid),
    .g2_repull              (g2_repull),
    .g2_field               (g2_field),
    .g2_forward             (g2_forward),
    .g3_valid               (g3_valid),
    .g4_enqueue_same        (g4_enqueue_same),
    .g4_head_error          (g4_head_error),
    .g4_pq_error            (g4_pq_error),
    .g4_empty               (g4_empty),
    .g4_length              (gnt_length),
    .g4_pq_source           (g4_pq_source),
    .g4_slot                (g4_slot),
    .commit_valid           (commit_valid),
    .commit_repull          (commit_repull),
    .commit_dequeue         (commit_dequeue),
    .commit_empty           (commit_empty),
    .commit_error           (commit_error),
    .commit_source          (commit_source),
    .gnt_valid              (gnt_valid),
    .gnt_repull             (gnt_repull),
    .gnt_source             (gnt_source),
    .gnt_credit_return      (gnt_credit_return),
    .err_valid              (err_valid),
    .err_memory             (err_memory),
    .err_address            (err_address),
    .err_source             (err_source),
    .ecc_corrected_def0     (ecc_corrected[MEM_DEF0]),
    .ecc_corrected_def1     (ecc_corrected[MEM_DEF1]),
    .ecc_uncorrectable_def0 (ecc_uncorrectable[MEM_DEF0]),
    .ecc_uncorrectable_def1 (ecc_uncorrectable[MEM_DEF1])
  );

  // pacer
  psch_pacer u_pacer (
    .clk             (clk),
    .rst             (rst),
    .token_clk       (token_clk),
    .token_rst_n     (token_rst_n),
    .scan_en         (scan_en),
    .pace_enable     (pace_enable),
    .tick_credit     (tick_credit),
    .overhead        (overhead),
    .burst_limit     (burst_limit),
    .bucket_positive (bucket_positive),
    .charge_valid    (charge_valid),
    .charge_length   (charge_length)
  );

  // token output
  psch_token_out #(
    .NUM_SOURCES (NUM_SOURCES)
  ) u_token_out (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .gnt_valid          (gnt_valid),
    .gnt_repull         (gnt_repull),
    .gnt_source         (gnt_source),
    .gnt_length         (gnt_length),
    .gnt_psn            (gnt_psn),
    .gnt_class          (gnt_class),
    .gnt_credit_return  (gnt_credit_return),
    .rsp_valid          (rsp_valid),
    .rsp_ready          (rsp_ready),
    .rsp_data           (rsp_data),
    .err_valid          (err_valid),
    .err_memory         (err_memory),
    .err_address        (err_address),
    .err_source         (err_source),
    .error_token_enable (error_token_enable),
    .lost_error         (lost_error),
    .bucket_positive    (bucket_positive),
    .charge_valid       (charge_valid),
    .charge_length      (charge_length),
    .tok_valid          (tok_valid),
    .tok_data           (tok_data),
    .tok_ready          (tok_ready)
  );

  // transmit queue
  psch_tx_queue u_tx_queue (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .init_done             (init_done),
    .desc_valid            (desc_valid),
    .desc_data             (desc_data),
    .desc_ready            (desc_ready),
    .pull_valid            (pull_valid),
    .pull_class            (pull_class),
    .txd_valid             (txd_valid),
    .txd_data              (txd_data),
    .txd_ready             (txd_ready),
    .class_base            (class_base),
    .class_half            (class_half),
    .waiting_count         (waiting_count),
    .stored_count          (stored_count),
    .class_empty           (class_empty),
    .ecc_corrected_txq     (ecc_corrected[MEM_TXQ]),
    .ecc_uncorrectable_txq (ecc_uncorrectable[MEM_TXQ]),
    .pull_dropped          (pull_dropped)
  );

  // registers
  psch_registers #(
    .NUM_SOURCES (NUM_SOURCES)
  ) u_registers (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .cfg_valid          (cfg_valid),
    .cfg_ready          (cfg_ready),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_tag            (cfg_tag),
    .cfg_wdata          (cfg_wdata),
    .rsp_valid          (rsp_valid),
    .rsp_ready          (rsp_ready),
    .rsp_data           (rsp_data),
    .pace_enable        (pace_enable),
    .error_token_enable (error_token_enable),
    .deficit_limit      (deficit_limit),
    .tick_credit        (tick_credit),
    .overhead           (overhead),
    .burst_limit        (burst_limit),
    .class_base         (class_base),
    .class_half         (class_half),
    .waiting_count      (waiting_count),
    .stored_count       (stored_count),
    .class_empty        (class_empty),
    .quantum_wr_valid   (quantum_wr_valid),
    .quantum_wr_source  (quantum_wr_source),
    .quantum_wr_data    (quantum_wr_data),
    .quantum_rd_valid   (quantum_rd_valid),
    .quantum_rd_source  (quantum_rd_source),
    .quantum_rd_done    (quantum_rd_done),
    .quantum_rd_data    (quantum_rd_data),
    .ecc_corrected      (ecc_corrected),
    .ecc_uncorrectable  (ecc_uncorrectable),
    .repull_event       (repull_event),
    .drop_source        (drop_source),
    .pull_dropped       (pull_dropped),
    .lost_error         (lost_error)
  );

endmodule
