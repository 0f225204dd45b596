// ---------------------------------------------------------------------------
// egress_encap.sv : template insert, header fix-up and egress stream
// ---------------------------------------------------------------------------

module egress_encap (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear_active,
  input  logic [7:0]   clear_row,

  // frame records in issue order
  input  logic         record_push,
  input  logic [1:0]   record_kind,
  input  logic [5:0]   record_template,
  input  logic [15:0]  record_length,
  input  logic         record_piece,
  input  logic         record_last,
  input  logic [12:0]  record_offset,
  input  logic [6:0]   record_set,
  input  logic         record_good,
  input  logic [4:0]   record_beats,

  // decisions in the same order
  input  logic         decision_push,
  input  logic         decision_permit,
  input  logic [3:0]   decision_action,
  input  logic [6:0]   decision_group,
  output logic         frame_retired,

  // frame FIFO
  input  logic         fifo_valid,
  input  logic [127:0] fifo_data,
  input  logic         fifo_last,
  input  logic [3:0]   fifo_empty,
  input  logic         fifo_error,
  output logic         fifo_pop,

  // configuration engine
  output logic         config_start,
  output logic         config_good,
  output logic [4:0]   config_beats,
  input  logic         config_done,
  input  logic         config_pop,
  input  logic         reply_valid,
  input  logic [127:0] reply_data,
  input  logic         reply_sop,
  input  logic         reply_eop,
  output logic         reply_ready,
  input  logic         template_valid,
  input  logic         template_write,
  input  logic         template_bank,
  input  logic [5:0]   template_word,
  input  logic [255:0] template_wdata,
  output logic [255:0] template_rdata0,
  output logic [255:0] template_rdata1,
  output logic         count_error,

  // egress port
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic [3:0]   out_empty,
  output logic         out_error,
  output logic         out_reply,
  output logic         out_mirror,
  output logic         out_piece,
  output logic         out_piece_last,
  output logic [12:0]  out_piece_offset,
  output logic [6:0]   out_piece_set
);

  localparam logic [1:0] RECORD_FRAME  = 2'd0;
  localparam logic [1:0] RECORD_CONFIG = 2'd1;

  localparam logic [2:0] IDLE          = 3'd0;
  localparam logic [2:0] HEADER        = 3'd1;
  localparam logic [2:0] BODY          = 3'd2;
  localparam logic [2:0] FLUSH         = 3'd3;
  localparam logic [2:0] DISCARD       = 3'd4;
  localparam logic [2:0] CONFIG        = 3'd5;

  // ---------------------------------------------------------------------------
  // Record and decision queues
  // ---------------------------------------------------------------------------
  localparam int RECORD_WIDTH = 2 + 6 + 16 + 1 + 1 + 13 + 7 + 1 + 5;

  logic [RECORD_WIDTH-1:0] record_store [4];
  logic [1:0]              record_write;
  logic [1:0]              record_read;
  logic [2:0]              record_count;
  logic                    record_pop;

  logic [11:0]             decision_store [4];
  logic [1:0]              decision_write;
  logic [1:0]              decision_read;
  logic [2:0]              decision_count;
  logic                    decision_ready;
  logic                    decision_pop;
  logic                    decision_keep;
  logic [11:0]             decision_now;
  logic [11:0]             decision_head;
  logic                    decision_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write   <= '0;
      record_read    <= '0;
      record_count   <= '0;
      decision_write <= '0;
      decision_read  <= '0;
      decision_count <= '0;
    end
    else begin
      record_write   <= record_write + 2'(record_push);
      record_read    <= record_read + 2'(record_pop);
      record_count   <= record_count + 3'(record_push) - 3'(record_pop);
      decision_write <= decision_write + 2'(decision_keep);
      decision_read  <= decision_read + 2'(decision_pop);
      decision_count <= decision_count + 3'(decision_keep) - 3'(decision_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_store[record_write] <= {record_kind, record_template, record_length, record_piece, record_last,
                                     record_offset, record_set, record_good, record_beats};
    end
    if (decision_keep) begin
      decision_store[decision_write] <= {decision_permit, decision_action, decision_group};
    end
  end

  // Every decision is queued before use, and the oldest one is copied into
  // its own register, which keeps the queue's read mux and the decision
  // logic out of the FIFO pop and output enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_held <= 1'b0;
    end
    else begin
      decision_held <= (decision_count + 3'(decision_keep) - 3'(decision_pop)) != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_count == 3'(decision_pop)) begin
      decision_head <= {decision_permit, decision_action, decision_group};
    end
    else begin
      decision_head <= decision_store[decision_read + 2'(decision_pop)];
    end
  end

  assign decision_ready = decision_held;
  assign decision_now   = decision_head;

  // ---------------------------------------------------------------------------
  // Template stage: the next frame and its header
  // ---------------------------------------------------------------------------
  logic        next_valid;
  logic [1:0]  next_kind;
  logic [5:0]  next_template;
  logic [15:0] next_total;
  logic [15:0] next_udp;
  logic        next_piece;
  logic        next_last;
  logic [12:0] next_offset;
  logic [6:0]  next_set;
  logic        next_good;
  logic [4:0]  next_beats;
  logic        next_fetched;
  logic        next_header;

  logic [1:0]  head_kind;
  logic [5:0]  head_template;
  logic [15:0] head_length;
  logic        head_piece;
  logic        head_last;
  logic [12:0] head_offset;
  logic [6:0]  head_set;
  logic        head_good;
  logic [4:0]  head_beats;

  logic [2:0]  state;
  logic        retire;
  logic        take_frame;
  logic        take_drop;
  logic        take_config;
  logic        fetch;
  logic        fetch_pending;
  logic        header_fresh;
  logic        next_load;

  assign {head_kind, head_template, head_length, head_piece, head_last, head_offset, head_set, head_good,
          head_beats} = record_store[record_read];

  assign next_load  = (!next_valid || retire) && record_count != '0;
  assign record_pop = next_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid   <= 1'b0;
      next_fetched <= 1'b0;
      next_header  <= 1'b0;
    end
    else begin
      if (next_load) begin
        next_valid   <= 1'b1;
        next_fetched <= 1'b0;
        next_header  <= 1'b0;
      end
      else begin
        if (retire) begin
          next_valid <= 1'b0;
        end
        if (fetch) begin
          next_fetched <= 1'b1;
        end
        // Only the frame's own fetch sets the header flag. A fetch that lands
        // while next_fetched is clear was made for a frame dropped since.
        if (fetch_pending && next_fetched) begin
          next_header <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      next_kind     <= head_kind;
      next_template <= head_template;
      next_total    <= head_length + 16'd36;
      next_udp      <= head_length + 16'd16;
      next_piece    <= head_piece;
      next_last     <= head_last;
      next_offset   <= head_offset;
      next_set      <= head_set;
      next_good     <= head_good;
      next_beats    <= head_beats;
    end
  end

  // The header register holds one template, so the next one is read only
  // after the frame in front has sent its header beats.
  assign fetch = next_valid && next_kind == RECORD_FRAME && !next_fetched && state != HEADER
              && state != CONFIG && !clear_active;

  // A frame leaves this stage when its decision is in and nothing of its own is in flight.
  always_comb begin
    take_frame  = 1'b0;
    take_drop   = 1'b0;
    take_config = 1'b0;
    retire      = 1'b0;
    if (next_valid && decision_ready && (!next_fetched || next_header)) begin
      if (next_kind == RECORD_FRAME) begin
        if (decision_now[11]) begin
          take_frame = state == IDLE && next_header;
        end
        else begin
          take_drop = state == IDLE;
        end
      end
      else if (next_kind == RECORD_CONFIG) begin
        take_config = state == IDLE;
      end
      retire = take_frame || take_drop || take_config || next_kind == 2'd2;
    end
  end

  assign frame_retired = retire;
  assign decision_pop  = retire;
  assign decision_keep = decision_push;

  // ---------------------------------------------------------------------------
  // Template macros
  // ---------------------------------------------------------------------------
  logic         template_ce0;
  logic         template_ce1;
  logic         template_we;
  logic [5:0]   template_addr;

  always_comb begin
    template_ce0  = 1'b0;
    template_ce1  = 1'b0;
    template_we   = 1'b0;
    template_addr = next_template;
    if (clear_active) begin
      template_ce0  = clear_row[7:6] == 2'd0;
      template_ce1  = clear_row[7:6] == 2'd0;
      template_we   = 1'b1;
      template_addr = clear_row[5:0];
    end
    else if (fetch) begin
      template_ce0 = 1'b1;
      template_ce1 = 1'b1;
    end
    else if (template_valid) begin
      template_ce0  = !template_bank;
      template_ce1  = template_bank;
      template_we   = template_write;
      template_addr = template_word;
    end
  end

  // Configuration data is zero from reset to the end of the clear, so the
  // clear needs no mux on the write data.
  sram_64x256 u_template0 (
    .clk   (clk),
    .ce    (template_ce0),
    .we    (template_we),
    .addr  (template_addr),
    .wdata (template_wdata),
    .rdata (template_rdata0)
  );

  sram_64x256 u_template1 (
    .clk   (clk),
    .ce    (template_ce1),
    .we    (template_we),
    .addr  (template_addr),
    .wdata (template_wdata),
    .rdata (template_rdata1)
  );

  // ---------------------------------------------------------------------------
  // Header register and checksum sum
  // ---------------------------------------------------------------------------
  logic [511:0] header;
  logic [511:0] template_read;
  logic         header_clock;
  logic [1:0]   header_vlans;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
      header_fresh  <= 1'b0;
    end
    else begin
      fetch_pending <= fetch;
      header_fresh  <= fetch_pending && !fetch;
    end
  end

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (fetch_pending || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (header_clock)
  );

  assign template_read = {template_rdata0, template_rdata1};

  always_ff @(posedge header_clock) begin
    header <= template_read;
  end

  assign header_vlans = header[1:0];

  // The checksum takes three cycles after the header lands: four pair sums,
  // their total, then the fold. A frame taken at once waits for it before
  // the beat that carries the checksum, which costs only the first frame a gap.
  // A new fetch cancels the steps still running for a template that was read
  // for a frame since dropped.
  logic [16:0] pair_sum [4];
  logic [15:0] sum_total;
  logic [19:0] header_sum;
  logic        sum_pending;
  logic [15:0] checksum;
  logic        checksum_ready;
  logic        checksum_step;
  logic [16:0] fold_low;
  logic [16:0] fold_high;

  function automatic logic [15:0] ip_word(input logic [511:0] bytes, input logic [1:0] vlans, input int index);
    logic [15:0] word;
    word = '0;
    for (int n = 0; n < 4; n++) begin
      if (vlans == 2'(n)) begin
        word = bytes[511-8*(14+4*n+2*index) -: 16];
      end
    end
    return word;
  endfunction

  // The IPv4 words that the sum needs are picked by the template's VLAN count
  // as the template lands, beside the header register, so that the pair sums
  // start from registers of their own (global-route timing of run 5 put the
  // word select behind the header register on a -39 ps path into the pair
  // sums). They load exactly when the header does.
  logic [15:0]  ip_words [8];

  always_ff @(posedge header_clock) begin
    ip_words[0] <= ip_word(template_read, template_read[1:0], 0);
    ip_words[1] <= ip_word(template_read, template_read[1:0], 2);
    ip_words[2] <= ip_word(template_read, template_read[1:0], 3);
    ip_words[3] <= ip_word(template_read, template_read[1:0], 4);
    ip_words[4] <= ip_word(template_read, template_read[1:0], 6);
    ip_words[5] <= ip_word(template_read, template_read[1:0], 7);
    ip_words[6] <= ip_word(template_read, template_read[1:0], 8);
    ip_words[7] <= ip_word(template_read, template_read[1:0], 9);
  end

  always_ff @(posedge clk) begin
    if (header_fresh) begin
      pair_sum[0] <= 17'(ip_words[0]) + 17'(ip_words[1]);
      pair_sum[1] <= 17'(ip_words[2]) + 17'(ip_words[3]);
      pair_sum[2] <= 17'(ip_words[4]) + 17'(ip_words[5]);
      pair_sum[3] <= 17'(ip_words[6]) + 17'(ip_words[7]);
      sum_total   <= next_total;
    end
    if (sum_pending) begin
      header_sum <= 20'(pair_sum[0]) + 20'(pair_sum[1]) + 20'(pair_sum[2]) + 20'(pair_sum[3]) + 20'(sum_total);
    end
    if (checksum_step) begin
      checksum <= ~fold_high[15:0];
    end
  end

  assign fold_low  = 17'(header_sum[15:0]) + 17'(header_sum[19:16]);
  assign fold_high = 17'(fold_low[15:0]) + 17'(fold_low[16]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_pending    <= 1'b0;
      checksum_step  <= 1'b0;
      checksum_ready <= 1'b0;
    end
    else begin
      sum_pending   <= header_fresh && !fetch;
      checksum_step <= sum_pending && !fetch;
      if (fetch) begin
        checksum_ready <= 1'b0;
      end
      else if (checksum_step) begin
        checksum_ready <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame in flight
  // ---------------------------------------------------------------------------
  logic [1:0]   beat;
  logic [1:0]   vlans;
  logic [127:0] previous;
  logic [4:0]   flush_bytes;
  logic         flush_error;
  logic [15:0]  total;
  logic [15:0]  udp;
  logic [3:0]   action;
  logic [6:0]   group;
  logic         piece;
  logic         piece_last;
  logic [12:0]  piece_offset;
  logic [6:0]   piece_set;

  logic [511:0] fixed;

  // Length, checksum and VXLAN group policy fields at the Ethernet length of the template
  always_comb begin
    int base;
    base  = 0;
    fixed = header;
    for (int n = 0; n < 4; n++) begin
      if (vlans == 2'(n)) begin
        base = 14 + 4 * n;
        fixed[511-8*(base+2) -: 16]  = total;
        fixed[511-8*(base+10) -: 16] = checksum;
        fixed[511-8*(base+24) -: 16] = udp;
        fixed[511-8*(base+26) -: 16] = 16'd0;
        fixed[511-8*(base+28)]       = 1'b1;
        fixed[511-8*(base+29)-1]     = action[2];
        fixed[511-8*(base+29)-4]     = action[1];
        fixed[511-8*(base+30) -: 16] = {9'd0, group};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat assembly
  // ---------------------------------------------------------------------------
  logic [2:0]   active_state;
  logic [1:0]   active_beat;
  logic [1:0]   active_vlans;
  logic [127:0] merged;
  logic [127:0] body_low;
  logic [4:0]   fifo_bytes;
  logic [4:0]   room;
  logic         fits;
  logic         push;
  logic [127:0] push_data;
  logic         push_sop;
  logic         push_eop;
  logic [3:0]   push_empty;
  logic         push_error;
  logic         push_reply;
  logic         push_mirror;
  logic         push_piece;
  logic         push_piece_last;
  logic [12:0]  push_piece_offset;
  logic [6:0]   push_piece_set;
  logic         push_ok;
  logic         egress_pop;
  logic [2:0]   state_next;
  logic [1:0]   beat_next;

  // A frame taken this cycle sends its first beat at once.
  assign active_state = take_frame ? HEADER : state;
  assign active_beat  = take_frame ? 2'd0 : beat;
  assign active_vlans = take_frame ? header_vlans : vlans;

  assign fifo_bytes = 5'd16 - 5'(fifo_empty);
  assign room       = 5'd14 - {1'b0, active_vlans, 2'b00};
  assign fits       = fifo_bytes <= room;
  assign body_low   = (active_state == FLUSH) ? 128'd0 : fifo_data;

  // Rotator for the template length: 2, 6, 10 or 14 bytes lead each beat.
  always_comb begin
    if (active_state == HEADER) begin
      case (active_vlans)
        2'd0:    merged = {fixed[127 -: 16], body_low[127 -: 112]};
        2'd1:    merged = {fixed[127 -: 48], body_low[127 -: 80]};
        2'd2:    merged = {fixed[127 -: 80], body_low[127 -: 48]};
        default: merged = {fixed[127 -: 112], body_low[127 -: 16]};
      endcase
    end
    else begin
      case (active_vlans)
        2'd0:    merged = {previous[15:0], body_low[127 -: 112]};
        2'd1:    merged = {previous[47:0], body_low[127 -: 80]};
        2'd2:    merged = {previous[79:0], body_low[127 -: 48]};
        default: merged = {previous[111:0], body_low[127 -: 16]};
      endcase
    end
  end

  always_comb begin
    push              = 1'b0;
    push_data         = merged;
    push_sop          = 1'b0;
    push_eop          = 1'b0;
    push_empty        = 4'd0;
    push_error        = 1'b0;
    push_reply        = 1'b0;
    push_mirror       = take_frame ? decision_now[10] : action[3];
    push_piece        = take_frame ? next_piece : piece;
    push_piece_last   = take_frame ? next_last : piece_last;
    push_piece_offset = take_frame ? next_offset : piece_offset;
    push_piece_set    = take_frame ? next_set : piece_set;
    state_next        = active_state;
    beat_next         = active_beat;

    case (active_state)
      HEADER: begin
        if (active_beat != 2'd3) begin
          push      = push_ok && (checksum_ready || active_beat != (active_vlans[1] ? 2'd2 : 2'd1));
          push_data = fixed[511-128*active_beat -: 128];
          push_sop  = active_beat == 2'd0;
          if (push) begin
            beat_next = active_beat + 1'b1;
          end
        end
        else if (push_ok && fifo_valid) begin
          push = 1'b1;
          if (fifo_last && fits) begin
            push_eop   = 1'b1;
            push_empty = 4'(room - fifo_bytes);
            push_error = fifo_error;
            state_next = IDLE;
          end
          else begin
            state_next = fifo_last ? FLUSH : BODY;
          end
        end
      end

      BODY: begin
        if (push_ok && fifo_valid) begin
          push = 1'b1;
          if (fifo_last && fits) begin
            push_eop   = 1'b1;
            push_empty = 4'(room - fifo_bytes);
            push_error = fifo_error;
            state_next = IDLE;
          end
          else if (fifo_last) begin
            state_next = FLUSH;
          end
        end
      end

      FLUSH: begin
        push       = push_ok;
        push_eop   = 1'b1;
        push_empty = 4'(5'd16 - flush_bytes);
        push_error = flush_error;
        if (push_ok) begin
          state_next = IDLE;
        end
      end

      DISCARD: begin
        if (fifo_valid && fifo_last) begin
          state_next = IDLE;
        end
      end

      CONFIG: begin
        push              = reply_valid && push_ok;
        push_data         = reply_data;
        push_sop          = reply_sop;
        push_eop          = reply_eop;
        push_reply        = 1'b1;
        push_mirror       = 1'b0;
        push_piece        = 1'b0;
        push_piece_last   = 1'b0;
        push_piece_offset = 13'd0;
        push_piece_set    = 7'd0;
        if (config_done) begin
          state_next = IDLE;
        end
      end

      default: begin
        if (take_drop) begin
          state_next = DISCARD;
        end
        else if (take_config) begin
          state_next = CONFIG;
        end
      end
    endcase
  end

  // A frame is taken only in IDLE and pops nothing in that cycle, so the pop
  // follows the registered state and stays clear of the decision.
  assign egress_pop = fifo_valid && ((state == HEADER && beat == 2'd3 && push_ok) || (state == BODY && push_ok)
                                  || state == DISCARD);

  assign reply_ready  = push_ok && state == CONFIG;
  assign fifo_pop     = egress_pop || config_pop;
  assign config_start = take_config;
  assign config_good  = next_good;
  assign config_beats = next_beats;
  assign count_error  = push && push_eop && push_error && state != CONFIG;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      beat  <= '0;
    end
    else begin
      state <= state_next;
      beat  <= beat_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_frame) begin
      vlans        <= header_vlans;
      total        <= next_total;
      udp          <= next_udp;
      action       <= decision_now[10:7];
      group        <= decision_now[6:0];
      piece        <= next_piece;
      piece_last   <= next_last;
      piece_offset <= next_offset;
      piece_set    <= next_set;
    end
    if (egress_pop && state != CONFIG) begin
      previous    <= fifo_data;
      flush_bytes <= fifo_bytes - room;
      flush_error <= fifo_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Output and skid registers
  // ---------------------------------------------------------------------------
  localparam int BEAT_WIDTH = 128 + 1 + 1 + 4 + 1 + 1 + 1 + 1 + 1 + 13 + 7;

  logic                  skid_valid;
  logic [BEAT_WIDTH-1:0] skid;
  logic [BEAT_WIDTH-1:0] output_beat;
  logic [BEAT_WIDTH-1:0] push_beat;
  logic                  out_take;

  assign push_beat = {push_data, push_sop, push_eop, push_empty, push_error, push_reply, push_mirror, push_piece,
                      push_piece_last, push_piece_offset, push_piece_set};
  assign push_ok   = !skid_valid;
  assign out_take  = out_valid && out_ready;

  // out_ready steers both load enables in its own cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end
    else if (skid_valid) begin
      if (out_take) begin
        skid_valid <= 1'b0;
      end
    end
    else if (push) begin
      if (out_valid && !out_ready) begin
        skid_valid <= 1'b1;
      end
      else begin
        out_valid <= 1'b1;
      end
    end
    else if (out_take) begin
      out_valid <= 1'b0;
    end
  end

  // The sideband bits take the reset, so no control output is unknown after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_beat[BEAT_WIDTH-129:0] <= '0;
    end
    else if (skid_valid) begin
      if (out_take) begin
        output_beat <= skid;
      end
    end
    else if (push) begin
      if (out_valid && !out_ready) begin
        skid <= push_beat;
      end
      else begin
        output_beat <= push_beat;
      end
    end
  end

  assign {out_data, out_sop, out_eop, out_empty, out_error, out_reply, out_mirror, out_piece, out_piece_last,
          out_piece_offset, out_piece_set} = output_beat;

endmodule
