// ---------------------------------------------------------------------------
// ingress_parser.sv : outer header checks, key extraction, inner realignment
// ---------------------------------------------------------------------------

module ingress_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear_active,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [3:0]   in_empty,
  input  logic         in_error,
  input  logic [5:0]   in_template,
  input  logic [15:0]  in_wlan,

  output logic         fifo_write,
  output logic [127:0] fifo_data,
  output logic         fifo_end,
  output logic [3:0]   fifo_empty,
  output logic         fifo_error,
  input  logic         fifo_room,

  output logic         desc_push,
  output logic [2:0]   desc_kind,
  output logic [63:0]  desc_src_key,
  output logic [63:0]  desc_dst_key,
  output logic [5:0]   desc_template,
  output logic [15:0]  desc_length,
  output logic [15:0]  desc_fragment,
  output logic [31:0]  desc_tunnel,
  output logic [12:0]  desc_offset,
  output logic         desc_last,
  output logic [6:0]   desc_set,
  output logic         desc_good,
  output logic [4:0]   desc_beats,
  input  logic         desc_ready
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam logic [2:0]  KIND_DATA      = 3'd0;
  localparam logic [2:0]  KIND_FIRST     = 3'd1;
  localparam logic [2:0]  KIND_LATER     = 3'd2;
  localparam logic [2:0]  KIND_CONFIG    = 3'd3;
  localparam logic [2:0]  KIND_MALFORMED = 3'd4;

  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [7:0]  PROTOCOL_UDP   = 8'd17;
  localparam logic [15:0] PORT_DATA      = 16'd5247;
  localparam logic [15:0] PORT_CONFIG    = 16'd5250;
  localparam int          INDEX_WIDTH    = 13;

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_sop;
  logic         head_eop;
  logic [3:0]   head_empty;
  logic         head_error;
  logic [5:0]   head_template;
  logic [15:0]  head_wlan;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic         spare_sop;
  logic         spare_eop;
  logic [3:0]   spare_empty;
  logic         spare_error;
  logic [5:0]   spare_template;
  logic [15:0]  spare_wlan;
  logic         accept;
  logic         consume;
  logic         head_load;
  logic         spare_load;
  logic         spare_next;
  logic [1:0]   occupancy;

  assign accept     = in_valid && in_ready;
  assign consume    = head_valid && fifo_room && desc_ready;
  assign head_load  = !head_valid || consume;
  assign spare_next = head_load ? (spare_valid && accept) : (spare_valid || accept);
  assign occupancy  = 2'(head_valid) + 2'(spare_valid) + 2'(in_ready) - 2'(consume);

  // Ready from occupancy only: a beat that may arrive this cycle is counted
  // as taken, so the ready flop never sees in_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end
    else begin
      if (head_load) begin
        head_valid <= spare_valid || accept;
      end
      spare_valid <= spare_next;
      in_ready    <= (occupancy <= 2'd1) && !clear_active;
    end
  end

  // Skid data loads whenever the port is ready, so in_valid steers no enable.
  // A beat written without in_valid is never marked valid.
  assign spare_load = in_ready && (head_load ? spare_valid : head_valid);

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data     <= spare_valid ? spare_data : in_data;
      head_sop      <= spare_valid ? spare_sop : in_sop;
      head_eop      <= spare_valid ? spare_eop : in_eop;
      head_empty    <= spare_valid ? spare_empty : in_empty;
      head_error    <= spare_valid ? spare_error : in_error;
      head_template <= spare_valid ? spare_template : in_template;
      head_wlan     <= spare_valid ? spare_wlan : in_wlan;
    end
    if (spare_load) begin
      spare_data     <= in_data;
      spare_sop      <= in_sop;
      spare_eop      <= in_eop;
      spare_empty    <= in_empty;
      spare_error    <= in_error;
      spare_template <= in_template;
      spare_wlan     <= in_wlan;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame state
  // ---------------------------------------------------------------------------
  logic                   in_frame;
  logic [INDEX_WIDTH-1:0] beat_count;
  logic [127:0]           previous;
  logic [5:0]             frame_template;
  logic [15:0]            frame_wlan;
  logic                   bad;
  logic                   damaged;
  logic [3:0]             ihl;
  logic [15:0]            total_length;
  logic [31:0]            source_ip;
  logic                   port_seen;
  logic                   is_config;
  logic                   word0_seen;
  logic                   fragment_bit;
  logic                   last_bit;
  logic                   word1_seen;
  logic [15:0]            fragment_id;
  logic [12:0]            fragment_offset;
  logic                   start_seen;
  logic [7:0]             start;
  logic [15:0]            length;
  logic [17:0]            left;
  logic                   short_macs;
  logic                   config_length;
  logic                   no_payload;
  logic                   pushed;
  logic                   pushed_good;
  logic                   wrote;
  logic [4:0]             written;
  logic [3:0]             last_empty;

  logic                   pending_write;
  logic [127:0]           pending_data;
  logic                   pending_end;
  logic [3:0]             pending_empty;
  logic                   pending_error;
  logic                   flush_pending;
  logic [4:0]             flush_tail;
  logic [4:0]             flush_bytes;
  logic                   flush_error;

  // ---------------------------------------------------------------------------
  // Beat view
  // ---------------------------------------------------------------------------
  logic                   fresh;
  logic                   member;
  logic [INDEX_WIDTH-1:0] beat_index;
  logic [4:0]             valid_bytes;
  logic [17:0]            frame_size;
  logic [17:0]            frame_end;
  logic [255:0]           window;
  logic [127:0]           current;

  assign current     = head_data;
  assign fresh       = head_sop;
  assign member      = head_sop || in_frame;
  assign beat_index  = fresh ? '0 : beat_count;
  assign valid_bytes = head_eop ? 5'd16 - 5'(head_empty) : 5'd16;
  assign frame_size  = {1'b0, beat_index, 4'b0000} + 18'(valid_bytes);
  assign window      = {previous, current};

  // ---------------------------------------------------------------------------
  // Field capture
  // ---------------------------------------------------------------------------
  logic [3:0]  ihl_next;
  logic [15:0] total_length_next;
  logic [31:0] source_ip_next;
  logic        bad_next;
  logic        damaged_next;
  logic        port_seen_next;
  logic        is_config_next;
  logic        word0_seen_next;
  logic        fragment_bit_next;
  logic        last_bit_next;
  logic        word1_seen_next;
  logic [15:0] fragment_id_next;
  logic [12:0] fragment_offset_next;
  logic        start_seen_next;
  logic [7:0]  start_next;
  logic [15:0] length_next;
  logic        short_macs_next;
  logic        config_length_next;
  logic        no_payload_next;

  logic [INDEX_WIDTH-1:0] port_beat;
  logic [INDEX_WIDTH-1:0] word0_beat;
  logic [INDEX_WIDTH-1:0] word1_beat;
  logic [7:0]             udp_end;
  logic [7:0]             capwap_end;
  logic [15:0]            port;
  logic [31:0]            word0;
  logic [31:0]            word1;
  logic [4:0]             hlen;
  logic [7:0]             inner_start;
  logic [17:0]            base_end;
  logic [17:0]            after_udp;
  logic [17:0]            after_udp_next;
  logic [17:0]            inner_length;

  // Header positions follow from IHL, so they are worked out once in beat 0.
  logic [7:0]             udp_end_next;
  logic [7:0]             capwap_end_next;
  logic [3:0]             ihl_beat0;
  logic [INDEX_WIDTH-1:0] beat_next;
  logic [INDEX_WIDTH-1:0] port_beat_next;
  logic [INDEX_WIDTH-1:0] word0_beat_next;
  logic [INDEX_WIDTH-1:0] word1_beat_next;
  logic                   second_hit;
  logic                   port_hit;
  logic                   word0_hit;
  logic                   word1_hit;

  assign ihl_beat0       = current[127-8*14-4 -: 4];
  assign udp_end_next    = {2'b0, ihl_beat0, 2'b00} + 8'd22;
  assign capwap_end_next = {2'b0, ihl_beat0, 2'b00} + 8'd30;
  assign base_end        = 18'(total_length) + 18'd14;

  // Both ends sit two bytes past a word boundary, so their low bits are
  // constants. Flops for those bits would power up unknown, while synthesis
  // ties them off.
  logic [7:2] udp_end_word;
  logic [7:2] capwap_end_word;

  always_ff @(posedge clk) begin
    if (consume && member && fresh) begin
      udp_end_word    <= udp_end_next[7:2];
      capwap_end_word <= capwap_end_next[7:2];
    end
  end

  assign udp_end    = {udp_end_word, 2'b10};
  assign capwap_end = {capwap_end_word, 2'b10};

  // Beat matches for the next beat, compared a cycle ahead
  assign beat_next       = (beat_index == '1) ? beat_index : beat_index + 1'b1;
  assign port_beat_next  = fresh ? INDEX_WIDTH'(ihl_beat0[3:2]) + INDEX_WIDTH'(1) : port_beat;
  assign word0_beat_next = fresh ? INDEX_WIDTH'(capwap_end_next[7:4]) - INDEX_WIDTH'(capwap_end_next[3:0] < 4'd5)
                                 : word0_beat;
  assign word1_beat_next = fresh ? INDEX_WIDTH'(capwap_end_next[7:4]) - INDEX_WIDTH'(capwap_end_next[3:0] == 4'd0)
                                 : word1_beat;

  always_ff @(posedge clk) begin
    if (consume && member) begin
      port_beat  <= port_beat_next;
      word0_beat <= word0_beat_next;
      word1_beat <= word1_beat_next;
      second_hit <= beat_next == INDEX_WIDTH'(1);
      port_hit   <= beat_next == port_beat_next;
      word0_hit  <= beat_next == word0_beat_next;
      word1_hit  <= beat_next == word1_beat_next;
    end
  end

  // Field positions in the two-beat window follow from IHL modulo 4
  always_comb begin
    case (ihl[1:0])
      2'd0:    port = window[255-8*16 -: 16];
      2'd1:    port = window[255-8*20 -: 16];
      2'd2:    port = window[255-8*24 -: 16];
      default: port = window[255-8*28 -: 16];
    endcase
    case (ihl[1:0])
      2'd0:    word0 = window[255-8*22 -: 32];
      2'd1:    word0 = window[255-8*26 -: 32];
      2'd2:    word0 = window[255-8*14 -: 32];
      default: word0 = window[255-8*18 -: 32];
    endcase
    case (ihl[1:0])
      2'd0:    word1 = window[255-8*26 -: 32];
      2'd1:    word1 = window[255-8*14 -: 32];
      2'd2:    word1 = window[255-8*18 -: 32];
      default: word1 = window[255-8*22 -: 32];
    endcase
  end

  assign hlen        = word0[23:19];
  assign inner_start = udp_end + 8'(hlen) * 8'd4;

  // Bytes from the UDP header end to the frame end, kept as a register so
  // that the inner length costs one subtraction in the CAPWAP beat
  assign after_udp_next = 18'(total_length_next) + 18'd14 - 18'(fresh ? udp_end_next : udp_end);
  assign inner_length   = after_udp - 18'({hlen, 2'b00});

  always_comb begin
    ihl_next             = ihl;
    total_length_next    = total_length;
    source_ip_next       = source_ip;
    bad_next             = fresh ? 1'b0 : bad;
    damaged_next         = (fresh ? 1'b0 : damaged) || head_error;
    port_seen_next       = fresh ? 1'b0 : port_seen;
    is_config_next       = fresh ? 1'b0 : is_config;
    word0_seen_next      = fresh ? 1'b0 : word0_seen;
    fragment_bit_next    = fragment_bit;
    last_bit_next        = last_bit;
    word1_seen_next      = fresh ? 1'b0 : word1_seen;
    fragment_id_next     = fragment_id;
    fragment_offset_next = fragment_offset;
    start_seen_next      = fresh ? 1'b0 : start_seen;
    start_next           = start;
    length_next          = length;
    short_macs_next      = short_macs;
    config_length_next   = fresh ? 1'b0 : config_length;
    no_payload_next      = no_payload;

    // Ethernet, version and IHL
    if (beat_index == '0) begin
      ihl_next = ihl_beat0;
      if (current[127-8*12 -: 16] != ETHERTYPE_IPV4 || current[127-8*14 -: 4] != 4'd4
          || current[127-8*14-4 -: 4] < 4'd5) begin
        bad_next = 1'b1;
      end
    end

    // Total length, fragment field, protocol, source address
    if (second_hit && !fresh) begin
      total_length_next = current[127 -: 16];
      source_ip_next    = current[127-8*10 -: 32];
      if ((current[127-8*4 -: 16] & 16'h3fff) != 16'd0 || current[127-8*7 -: 8] != PROTOCOL_UDP
          || 18'(current[127 -: 16]) + 18'd14 < 18'(udp_end)) begin
        bad_next = 1'b1;
      end
    end

    // UDP destination port
    if (port_hit && !fresh) begin
      port_seen_next = 1'b1;
      is_config_next = port == PORT_CONFIG;
      if (port == PORT_CONFIG) begin
        start_seen_next = 1'b1;
        start_next      = udp_end;
        length_next     = 16'(after_udp);
        config_length_next = length_next[3:0] == 4'd0 && length_next <= 16'd320;
      end
      else if (port != PORT_DATA || base_end < 18'(capwap_end)) begin
        bad_next = 1'b1;
      end
    end

    // CAPWAP word 0 (data port only)
    if (word0_hit && !fresh && !is_config_next) begin
      word0_seen_next   = 1'b1;
      fragment_bit_next = word0[7];
      last_bit_next     = word0[6];
      start_seen_next   = 1'b1;
      start_next        = inner_start;
      length_next       = 16'(inner_length);
      short_macs_next   = $signed(inner_length) < 18'sd12;
      no_payload_next   = inner_length == '0;
      if (word0[31:24] != 8'd0 || hlen < 5'd2 || word0[8] || word0[3] || inner_length[17]) begin
        bad_next = 1'b1;
      end
    end

    // CAPWAP word 1
    if (word1_hit && !fresh && !is_config_next) begin
      word1_seen_next      = 1'b1;
      fragment_id_next     = word1[31:16];
      fragment_offset_next = word1[15:3];
    end
  end

  // ---------------------------------------------------------------------------
  // Kind and descriptor
  // ---------------------------------------------------------------------------
  logic                   pushed_base;
  logic                   pushed_good_base;
  logic                   start_seen_base;
  logic [17:0]            left_now;
  logic [INDEX_WIDTH-1:0] start_beat;
  logic [3:0]             align;
  logic [INDEX_WIDTH-1:0] key_beat;
  logic [4:0]             key_last;
  logic                   later_next;
  logic                   capwap_good;
  logic                   capwap_ready;
  logic                   bad_base;
  logic                   push_data;
  logic                   push_later;
  logic                   push_end;
  logic [2:0]             end_kind;
  logic                   frame_short;
  logic                   pushed_next;
  logic                   pushed_good_next;
  logic [47:0]            destination_mac;
  logic [47:0]            source_mac;
  logic [15:0]            set_fold;
  logic [2:0]             desc_kind_now;
  logic                   desc_pending;
  logic [2:0]             desc_kind_held;
  logic [63:0]            src_key_held;
  logic [63:0]            dst_key_held;
  logic [5:0]             template_held;
  logic                   frame_short_held;

  assign pushed_base      = fresh ? 1'b0 : pushed;
  assign pushed_good_base = fresh ? 1'b0 : pushed_good;
  assign start_seen_base = fresh ? 1'b0 : start_seen;
  assign left_now        = (start_seen_next && !start_seen_base) ? 18'(length_next) : left;
  assign start_beat      = INDEX_WIDTH'(start_next[7:4]);
  assign align           = start[3:0];
  assign key_beat    = INDEX_WIDTH'(start[7:4]) + INDEX_WIDTH'(start[3:0] > 4'd4);
  assign key_last    = 5'((start[3:0] + 4'd11) & 4'hf);
  assign later_next  = fragment_bit_next && fragment_offset_next != 13'd0;
  assign capwap_good = port_seen_next && !is_config_next && word0_seen_next && word1_seen_next && !bad_next;

  // No check is made in a key beat or later, so the early pushes use the registered checks.
  assign bad_base     = fresh ? 1'b0 : bad;
  assign capwap_ready = !fresh && port_seen && !is_config && word0_seen && word1_seen_next && !bad_base;
  assign frame_end   = base_end;
  assign frame_short = frame_size < frame_end;

  // Data frames and first pieces leave for the lookups as soon as their MACs are in.
  assign push_data = member && !pushed_base && capwap_ready && !later_next && !short_macs && start_seen_base
                  && beat_index == key_beat && (!head_eop || valid_bytes > key_last);

  // A later piece only needs its header, so it goes once its first payload beat is seen.
  // The start is set once per frame, so a start seen earlier is the registered one.
  assign push_later = member && !pushed_base && capwap_ready && later_next && start_seen_base && !no_payload
                   && beat_index == INDEX_WIDTH'(start[7:4]) + 1'b1;

  assign push_end = member && head_eop && !pushed_base && !push_data && !push_later;

  always_comb begin
    if (capwap_good && later_next && start_seen_next && !no_payload_next && frame_size > 18'(start_next)) begin
      end_kind = KIND_LATER;
    end
    else if (port_seen_next && is_config_next && !bad_next && frame_size >= 18'(udp_end)) begin
      end_kind = KIND_CONFIG;
    end
    else begin
      end_kind = KIND_MALFORMED;
    end
  end

  assign pushed_next      = pushed_base || push_data || push_later || push_end;
  assign pushed_good_next = pushed_good_base || push_data || push_later
                         || (push_end && end_kind == KIND_LATER);

  // Key window position follows the inner start modulo 16
  always_comb begin
    case (start[3:2])
      2'd0:    destination_mac = window[255-8*18 -: 48];
      2'd1:    destination_mac = window[255-8*6 -: 48];
      2'd2:    destination_mac = window[255-8*10 -: 48];
      default: destination_mac = window[255-8*14 -: 48];
    endcase
    case (start[3:2])
      2'd0:    source_mac = window[255-8*24 -: 48];
      2'd1:    source_mac = window[255-8*12 -: 48];
      2'd2:    source_mac = window[255-8*16 -: 48];
      default: source_mac = window[255-8*20 -: 48];
    endcase
  end

  always_comb begin
    if (push_data) begin
      desc_kind_now = fragment_bit_next ? KIND_FIRST : KIND_DATA;
    end
    else if (push_later) begin
      desc_kind_now = KIND_LATER;
    end
    else begin
      desc_kind_now = end_kind;
    end
  end

  // Descriptor register: the push and the fields taken from the beat are
  // held for one cycle, and the header fields are read from the frame
  // registers, which by then hold this beat's values.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_pending <= 1'b0;
    end
    else begin
      desc_pending <= consume && (push_data || push_later || push_end);
    end
  end

  always_ff @(posedge clk) begin
    desc_kind_held   <= desc_kind_now;
    src_key_held     <= {frame_wlan, source_mac};
    dst_key_held     <= {frame_wlan, destination_mac};
    template_held    <= frame_template;
    frame_short_held <= frame_short;
  end

  assign set_fold = fragment_id ^ source_ip[31:16] ^ source_ip[15:0];

  assign desc_push     = desc_pending;
  assign desc_kind     = desc_kind_held;
  assign desc_src_key  = src_key_held;
  assign desc_dst_key  = dst_key_held;
  assign desc_template = template_held;
  assign desc_length   = length;
  assign desc_fragment = fragment_id;
  assign desc_tunnel   = source_ip;
  assign desc_offset   = fragment_offset;
  assign desc_last     = last_bit;
  assign desc_set      = set_fold[6:0] ^ set_fold[13:7] ^ {5'b0, set_fold[15:14]};
  assign desc_good     = !damaged && !frame_short_held && length[3:0] == 4'd0 && length <= 16'd320;
  assign desc_beats    = written;

  // ---------------------------------------------------------------------------
  // Realignment and FIFO writes
  // ---------------------------------------------------------------------------
  logic         config_writes;
  logic         emit_enable;
  logic         emit;
  logic         start_flush;
  logic [4:0]   head_bytes;
  logic [4:0]   physical;
  logic [4:0]   emit_bytes;
  logic [4:0]   tail_bytes;
  logic         flush_need;
  logic         end_now;
  logic [17:0]  left_next;
  logic         wrote_next;
  logic [127:0] rotate_low;
  logic [127:0] aligned;

  assign config_writes = !fresh && is_config && !bad_base && config_length;
  assign emit_enable   = pushed_good_base || push_data || push_later || config_writes;
  assign emit          = member && emit_enable && start_seen_base && beat_index > INDEX_WIDTH'(start[7:4])
                      && !left[17] && left != '0;
  assign start_flush   = member && (pushed_good_base || push_data || (push_end && end_kind == KIND_LATER))
                      && start_seen_next && beat_index == start_beat && head_eop
                      && !left_now[17] && left_now != '0;

  // A frame can end in the beat that holds its inner start, so the flush
  // count takes the start as it stands after this beat.
  assign head_bytes = head_eop ? ((valid_bytes < 5'(align)) ? valid_bytes : 5'(align)) : 5'(align);
  assign physical   = 5'd16 - 5'(align) + head_bytes;
  assign emit_bytes = (18'(physical) > left) ? left[4:0] : physical;
  assign tail_bytes = (valid_bytes > 5'(start_next[3:0])) ? valid_bytes - 5'(start_next[3:0]) : 5'd0;

  assign flush_need = (emit && head_eop && !is_config_next && tail_bytes != 5'd0 && left > 18'd16)
                   || (start_flush && tail_bytes != 5'd0);

  assign wrote_next = (fresh ? 1'b0 : wrote) || emit;
  assign end_now    = member && head_eop && !flush_need && wrote_next;
  assign left_next  = emit ? left - 18'd16 : left_now;

  // One rotator serves both the beat in hand and the flush beat of the frame
  // before. In the flush cycle the start register still holds that frame's start.
  assign rotate_low = flush_pending ? 128'd0 : current;

  always_comb begin
    case (align[3:2])
      2'd0:    aligned = {previous[127-8*2 -: 112], rotate_low[127 -: 16]};
      2'd1:    aligned = {previous[127-8*6 -: 80], rotate_low[127 -: 48]};
      2'd2:    aligned = {previous[127-8*10 -: 48], rotate_low[127 -: 80]};
      default: aligned = {previous[127-8*14 -: 16], rotate_low[127 -: 112]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write <= 1'b0;
      pending_end   <= 1'b0;
      flush_pending <= 1'b0;
    end
    else begin
      pending_write <= flush_pending || (consume && emit);
      pending_end   <= flush_pending || (consume && end_now);
      flush_pending <= consume && flush_need;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_pending) begin
      pending_data  <= aligned;
      pending_empty <= 4'(5'd16 - flush_bytes);
      pending_error <= flush_error;
    end
    else begin
      pending_data  <= aligned;
      pending_empty <= emit ? 4'(5'd16 - emit_bytes) : last_empty;
      pending_error <= damaged_next || frame_short;
    end
  end

  // Flush fields load every cycle and are used only in the cycle after a
  // flush was set up, which keeps flush_need off their enables. The flush
  // count is finished in that cycle, where left already holds the bytes
  // remaining after the last beat.
  always_ff @(posedge clk) begin
    flush_tail  <= tail_bytes;
    flush_error <= damaged_next || frame_short;
  end

  assign flush_bytes = (18'(flush_tail) > left) ? left[4:0] : flush_tail;

  assign fifo_write = pending_write;
  assign fifo_data  = pending_data;
  assign fifo_end   = pending_end;
  assign fifo_empty = pending_empty;
  assign fifo_error = pending_error;

  // ---------------------------------------------------------------------------
  // State update
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
    end
    else if (consume && member) begin
      in_frame <= !head_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && member) begin
      beat_count      <= beat_next;
      previous        <= current;
      ihl             <= ihl_next;
      total_length    <= total_length_next;
      after_udp       <= after_udp_next;
      source_ip       <= source_ip_next;
      bad             <= bad_next;
      damaged         <= damaged_next;
      port_seen       <= port_seen_next;
      is_config       <= is_config_next;
      word0_seen      <= word0_seen_next;
      fragment_bit    <= fragment_bit_next;
      last_bit        <= last_bit_next;
      word1_seen      <= word1_seen_next;
      fragment_id     <= fragment_id_next;
      fragment_offset <= fragment_offset_next;
      start_seen      <= start_seen_next;
      start           <= start_next;
      length          <= length_next;
      short_macs      <= short_macs_next;
      config_length   <= config_length_next;
      no_payload      <= no_payload_next;
      pushed          <= pushed_next;
      pushed_good     <= pushed_good_next;
      wrote           <= wrote_next;
      written         <= (fresh ? 5'd0 : written) + 5'(emit);
      if (emit) begin
        last_empty <= 4'(5'd16 - emit_bytes);
      end
      if (fresh) begin
        frame_template <= head_template;
        frame_wlan     <= head_wlan;
      end
    end
  end

  // Payload bytes still to be written
  always_ff @(posedge clk) begin
    if (consume && member) begin
      left <= left_next;
    end
  end

endmodule
