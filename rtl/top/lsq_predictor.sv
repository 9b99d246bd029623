// ============================================================================
// lsq_predictor.sv - store-set predictor, wait decision and clear walk
// ============================================================================

module lsq_predictor
  import lsq_pkg::*;
  import lsq_top_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  // Lookup (cycle 1)
  input  logic [1:0]                      lookup_valid,
  input  logic [1:0][7:0]                 lookup_opid,

  // Wait decision (cycle 2)
  input  logic [1:0]                      stage_valid,
  input  logic [1:0][TOP_WIDTH-1:0]       stage_op,
  output logic [1:0]                      stage_wait,

  // Dispatch state
  input  logic [15:0]                     head,
  input  logic [1:0]                      sent_valid,
  input  logic [1:0][7:0]                 sent_opid,
  input  logic [1:0][15:0]                sent_seq,

  // Released loads
  output logic [1:0]                      wait_valid,
  output logic [1:0][TOP_WIDTH-1:0]       wait_op,
  input  logic [1:0]                      wait_grant,
  output logic                            wait_empty,

  // Training and flush
  input  logic                            train_valid,
  input  logic [7:0]                      train_load_opid,
  input  logic [7:0]                      train_store_opid,
  input  logic                            flush_valid,
  input  logic [15:0]                     flush_seq,

  output logic                            walk_done
);

  logic                           walk_active;
  logic [7:0]                     walk_address;

  logic [RECENT_DEPTH-1:0]        recent_valid;
  logic [RECENT_DEPTH-1:0][7:0]   recent_opid;
  logic [RECENT_DEPTH-1:0][15:0]  recent_seq;
  logic [RECENT_DEPTH-1:0]        shifted_valid;
  logic [RECENT_DEPTH-1:0][7:0]   shifted_opid;
  logic [RECENT_DEPTH-1:0][15:0]  shifted_seq;

  logic [1:0]                     lookup_done;
  logic [1:0][63:0]               read_data;
  logic [1:0]                     table_enable;
  logic [1:0]                     table_write;
  logic [1:0][7:0]                table_address;
  logic [1:0][63:0]               table_write_data;

  logic [1:0]                     predicted;
  logic [1:0]                     recent_hit;
  logic [1:0]                     at_head;
  logic [1:0]                     room;
  logic [1:0]                     buffer_empty;
  logic [1:0]                     decay_valid;
  logic [1:0][7:0]                decay_opid;
  logic [1:0][PRED_WIDTH-1:0]     decay_word;
  logic [1:0]                     decay_write;
  logic [1:0]                     decay_clear;

  // --------------------------------------------------------------------------
  // Clear walk after reset
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active  <= 1'b1;
      walk_address <= 8'd0;
    end else if (walk_active) begin
      walk_active  <= walk_address != 8'd255;
      walk_address <= walk_address + 8'd1;
    end
  end

  assign walk_done = ~walk_active;

  // --------------------------------------------------------------------------
  // Recent-store list
  // --------------------------------------------------------------------------
  // The stores dispatched at the last edge are checked directly and join the
  // list at the next edge, so the list and the wait buffers between them see
  // every dispatched store.
  always_comb begin
    shifted_valid = recent_valid;
    shifted_opid  = recent_opid;
    shifted_seq   = recent_seq;
    if (sent_valid == 2'b11) begin
      shifted_valid = {recent_valid[RECENT_DEPTH-3:0], 2'b11};
      shifted_opid  = {recent_opid[RECENT_DEPTH-3:0], sent_opid[1], sent_opid[0]};
      shifted_seq   = {recent_seq[RECENT_DEPTH-3:0], sent_seq[1], sent_seq[0]};
    end else if (sent_valid[0]) begin
      shifted_valid = {recent_valid[RECENT_DEPTH-2:0], 1'b1};
      shifted_opid  = {recent_opid[RECENT_DEPTH-2:0], sent_opid[0]};
      shifted_seq   = {recent_seq[RECENT_DEPTH-2:0], sent_seq[0]};
    end else if (sent_valid[1]) begin
      shifted_valid = {recent_valid[RECENT_DEPTH-2:0], 1'b1};
      shifted_opid  = {recent_opid[RECENT_DEPTH-2:0], sent_opid[1]};
      shifted_seq   = {recent_seq[RECENT_DEPTH-2:0], sent_seq[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      recent_valid <= '0;
      recent_opid  <= '0;
      recent_seq   <= '0;
    end else begin
      for (int entry = 0; entry < RECENT_DEPTH; entry++) begin
        recent_valid[entry] <= shifted_valid[entry]
                               & ~(flush_valid & seq_at_or_after(shifted_seq[entry], flush_seq));
      end
      recent_opid <= shifted_opid;
      recent_seq  <= shifted_seq;
    end
  end

  // --------------------------------------------------------------------------
  // Prediction tables, one per port
  // --------------------------------------------------------------------------
  // Priority: clear walk, training, decay write-back, lookup. A lookup that
  // loses the port is skipped and its load issues at once.
  for (genvar port = 0; port < 2; port++) begin : g_port
    assign decay_write[port] = decay_valid[port] & ~train_valid & ~walk_active;
    assign decay_clear[port] = decay_write[port] | (train_valid & (train_load_opid == decay_opid[port]));

    assign table_enable[port] = walk_active | train_valid | decay_valid[port] | lookup_valid[port];
    assign table_write[port]  = walk_active | train_valid | decay_valid[port];

    always_comb begin
      if (walk_active) begin
        table_address[port]    = walk_address;
        table_write_data[port] = '0;
      end else if (train_valid) begin
        table_address[port]    = train_load_opid;
        table_write_data[port] = {{(64 - PRED_WIDTH){1'b0}}, 1'b1, train_store_opid, 2'd3};
      end else if (decay_valid[port]) begin
        table_address[port]    = decay_opid[port];
        table_write_data[port] = {{(64 - PRED_WIDTH){1'b0}}, decay_word[port]};
      end else begin
        table_address[port]    = lookup_opid[port];
        table_write_data[port] = '0;
      end
    end

    lsq_ram_256x64 u_table (
      .clk          (clk),
      .scan_en      (scan_en),
      .enable       (table_enable[port]),
      .write_enable (table_write[port]),
      .address      (table_address[port]),
      .write_data   (table_write_data[port]),
      .read_data    (read_data[port])
    );

    // Read data is used only in the cycle after a lookup.
    always_ff @(posedge clk) begin
      if (reset) begin
        lookup_done[port] <= 1'b0;
      end else begin
        lookup_done[port] <= lookup_valid[port] & ~table_write[port];
      end
    end

    // ------------------------------------------------------------------------
    // Wait decision (cycle 2)
    // ------------------------------------------------------------------------
    assign predicted[port] = lookup_done[port] & read_data[port][10] & (read_data[port][1:0] != 2'd0);
    assign at_head[port]   = stage_op[port][TOP_SEQ +: 16] == head;

    always_comb begin
      recent_hit[port] = 1'b0;
      for (int entry = 0; entry < RECENT_DEPTH; entry++) begin
        if (recent_valid[entry]
            && recent_opid[entry] == read_data[port][9:2]
            && seq_older(recent_seq[entry], stage_op[port][TOP_SEQ +: 16])) begin
          recent_hit[port] = 1'b1;
        end
      end
      for (int event_index = 0; event_index < 2; event_index++) begin
        if (sent_valid[event_index]
            && sent_opid[event_index] == read_data[port][9:2]
            && seq_older(sent_seq[event_index], stage_op[port][TOP_SEQ +: 16])) begin
          recent_hit[port] = 1'b1;
        end
      end
    end

    assign stage_wait[port] = stage_valid[port]
                              & ~stage_op[port][TOP_STORE]
                              & predicted[port]
                              & ~at_head[port]
                              & ~recent_hit[port]
                              & room[port];

    // ------------------------------------------------------------------------
    // Wait buffer
    // ------------------------------------------------------------------------
    lsq_wait_buffer u_wait (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .enter            (stage_wait[port]),
      .enter_op         (stage_op[port]),
      .enter_store      (read_data[port][9:2]),
      .enter_confidence (read_data[port][1:0]),
      .room             (room[port]),
      .empty            (buffer_empty[port]),
      .store_valid      (sent_valid),
      .store_opid       (sent_opid),
      .store_seq        (sent_seq),
      .head             (head),
      .flush_valid      (flush_valid),
      .flush_seq        (flush_seq),
      .offer_valid      (wait_valid[port]),
      .offer_op         (wait_op[port]),
      .grant            (wait_grant[port]),
      .decay_valid      (decay_valid[port]),
      .decay_opid       (decay_opid[port]),
      .decay_word       (decay_word[port]),
      .decay_clear      (decay_clear[port])
    );
  end

  assign wait_empty = &buffer_empty;

endmodule
