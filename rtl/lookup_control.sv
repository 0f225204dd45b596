// ---------------------------------------------------------------------------
// lookup_control.sv : in-order issue, lookup pipeline and frame decisions
// ---------------------------------------------------------------------------

module lookup_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear_active,

  // descriptors from the parser
  input  logic         desc_push,
  input  logic [2:0]   desc_kind,
  input  logic [63:0]  desc_src_key,
  input  logic [63:0]  desc_dst_key,
  input  logic [5:0]   desc_template,
  input  logic [15:0]  desc_length,
  input  logic [15:0]  desc_fragment,
  input  logic [31:0]  desc_tunnel,
  input  logic [12:0]  desc_offset,
  input  logic         desc_last,
  input  logic [6:0]   desc_set,
  input  logic         desc_good,
  input  logic [4:0]   desc_beats,
  output logic         desc_ready,

  // hash engines
  output logic         key_valid,
  output logic [63:0]  src_key,
  output logic [63:0]  dst_key,
  input  logic         src_key_ready,
  input  logic         dst_key_ready,
  input  logic [63:0]  src_product,
  input  logic [63:0]  dst_product,
  input  logic [6:0]   default_src_group,
  input  logic [6:0]   default_dst_group,

  // binding table
  input  logic         config_bind_valid,
  input  logic [1:0]   config_bind_kind,
  input  logic [1:0]   config_bind_bank,
  input  logic [7:0]   config_bind_row,
  input  logic [127:0] config_bind_wdata,
  output logic         bind_req_valid,
  output logic [1:0]   bind_req_kind,
  output logic [8:0]   bind_req_bucket,
  output logic [54:0]  bind_req_tag,
  output logic [1:0]   bind_req_bank,
  output logic [7:0]   bind_req_row,
  output logic [127:0] bind_req_wdata,
  input  logic         bind_res_hit,
  input  logic [6:0]   bind_res_group,

  // policy matrix
  input  logic         config_policy_valid,
  input  logic [1:0]   config_policy_kind,
  input  logic         config_policy_bank,
  input  logic [7:0]   config_policy_row,
  input  logic [127:0] config_policy_wdata,
  output logic         policy_req_valid,
  output logic [1:0]   policy_req_kind,
  output logic [6:0]   policy_req_src_group,
  output logic [6:0]   policy_req_dst_group,
  output logic         policy_req_bank,
  output logic [7:0]   policy_req_row,
  output logic [127:0] policy_req_wdata,
  input  logic [3:0]   policy_res_action,

  // fragment state
  output logic         fragment_read,
  output logic [6:0]   fragment_read_entry,
  output logic [15:0]  fragment_compare_id,
  output logic [31:0]  fragment_compare_tunnel,
  output logic         fragment_write,
  output logic [6:0]   fragment_write_entry,
  output logic [15:0]  fragment_write_id,
  output logic [31:0]  fragment_write_tunnel,
  output logic [6:0]   fragment_write_group,
  output logic [3:0]   fragment_write_action,
  input  logic         fragment_found,
  input  logic [6:0]   fragment_group,
  input  logic [3:0]   fragment_action,

  // egress records and decisions
  output logic         record_push,
  output logic [1:0]   record_kind,
  output logic [5:0]   record_template,
  output logic [15:0]  record_length,
  output logic         record_piece,
  output logic         record_last,
  output logic [12:0]  record_offset,
  output logic [6:0]   record_set,
  output logic         record_good,
  output logic [4:0]   record_beats,
  output logic         decision_push,
  output logic         decision_permit,
  output logic [3:0]   decision_action,
  output logic [6:0]   decision_group,
  input  logic         frame_retired,
  input  logic         config_done,

  // counter events
  output logic         count_frames_in,
  output logic         count_frames_out,
  output logic         count_policy_drop,
  output logic         count_malformed,
  output logic         count_src_miss,
  output logic         count_dst_miss,
  output logic         count_fragment_miss
);

  localparam logic [2:0] KIND_DATA      = 3'd0;
  localparam logic [2:0] KIND_FIRST     = 3'd1;
  localparam logic [2:0] KIND_LATER     = 3'd2;
  localparam logic [2:0] KIND_CONFIG    = 3'd3;
  localparam logic [2:0] KIND_MALFORMED = 3'd4;

  localparam logic [1:0] RECORD_FRAME   = 2'd0;
  localparam logic [1:0] RECORD_CONFIG  = 2'd1;
  localparam logic [1:0] RECORD_NONE    = 2'd2;

  localparam int         STAGES         = 9;
  localparam int         CREDITS        = 4;

  // ---------------------------------------------------------------------------
  // Descriptor queue: the head is the key register of both hash engines
  // ---------------------------------------------------------------------------
  localparam int DESC_WIDTH = 3 + 64 + 64 + 6 + 16 + 16 + 32 + 13 + 1 + 7 + 1 + 5;

  logic                  head_valid;
  logic [DESC_WIDTH-1:0] head;
  logic                  spare_valid;
  logic [DESC_WIDTH-1:0] spare;
  logic [DESC_WIDTH-1:0] incoming;
  logic                  issue;
  logic                  head_load;

  logic [2:0]            head_kind;
  logic [5:0]            head_template;
  logic [15:0]           head_length;
  logic [15:0]           head_fragment;
  logic [31:0]           head_tunnel;
  logic [12:0]           head_offset;
  logic                  head_last;
  logic [6:0]            head_set;
  logic                  head_good;
  logic [4:0]            head_beats;

  assign incoming = {desc_kind, desc_src_key, desc_dst_key, desc_template, desc_length, desc_fragment,
                     desc_tunnel, desc_offset, desc_last, desc_set, desc_good, desc_beats};

  assign {head_kind, src_key, dst_key, head_template, head_length, head_fragment, head_tunnel, head_offset,
          head_last, head_set, head_good, head_beats} = head;

  // The parser holds a pushed descriptor for one cycle, so it may push again
  // only when the queue has room for the one on its way as well.
  assign head_load  = !head_valid || issue;
  assign desc_ready = !spare_valid && !(head_valid && desc_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end
    else begin
      if (head_load) begin
        head_valid <= spare_valid || desc_push;
      end
      spare_valid <= head_load ? (spare_valid && desc_push) : (spare_valid || desc_push);
    end
  end

  logic                  head_hashed;
  logic [2:0]            next_kind;

  assign next_kind = spare_valid ? spare[DESC_WIDTH-1 -: 3] : desc_kind;

  // Hash flag kept beside the head, so the issue test skips the kind decode
  always_ff @(posedge clk) begin
    if (head_load) begin
      head        <= spare_valid ? spare : incoming;
      head_hashed <= next_kind == KIND_DATA || next_kind == KIND_FIRST;
    end
    if (desc_push && (head_load ? spare_valid : head_valid)) begin
      spare <= incoming;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------
  logic       issued_last;
  logic       config_block;
  logic [2:0] outstanding;
  logic       issue_open;

  // Frames issue at most every other cycle, so the two binding reads of one
  // frame never meet those of the next on the single-port macros.
  assign issue_open  = head_valid && !clear_active && !issued_last && !config_block
                    && outstanding < 3'(CREDITS);
  assign key_valid   = issue_open && head_hashed;
  assign issue       = issue_open && (!head_hashed || (src_key_ready && dst_key_ready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_last  <= 1'b0;
      config_block <= 1'b0;
      outstanding  <= '0;
    end
    else begin
      issued_last <= issue;
      if (issue && head_kind == KIND_CONFIG) begin
        config_block <= 1'b1;
      end
      else if (config_done) begin
        config_block <= 1'b0;
      end
      outstanding <= outstanding + 3'(issue) - 3'(frame_retired);
    end
  end

  // Egress record
  assign record_push     = issue;
  assign record_template = head_template;
  assign record_length   = head_length;
  assign record_piece    = head_kind == KIND_FIRST || head_kind == KIND_LATER;
  assign record_last     = record_piece && head_last;
  assign record_offset   = (head_kind == KIND_LATER) ? head_offset : 13'd0;
  assign record_set      = record_piece ? head_set : 7'd0;
  assign record_good     = head_good;
  assign record_beats    = head_beats;

  always_comb begin
    case (head_kind)
      KIND_CONFIG:    record_kind = RECORD_CONFIG;
      KIND_MALFORMED: record_kind = RECORD_NONE;
      default:        record_kind = RECORD_FRAME;
    endcase
  end

  assign count_frames_in = issue;
  assign count_malformed = issue && head_kind == KIND_MALFORMED;

  // ---------------------------------------------------------------------------
  // Piece queue: set, fragment ID and tunnel from issue to the fragment stage
  // ---------------------------------------------------------------------------
  logic [6:0]  piece_set [4];
  logic [15:0] piece_id [4];
  logic [31:0] piece_tunnel [4];
  logic [1:0]  piece_write;
  logic [1:0]  piece_read;
  logic        piece_push;
  logic        piece_pop;

  assign piece_push = issue && record_piece;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piece_write <= '0;
      piece_read  <= '0;
    end
    else begin
      piece_write <= piece_write + 2'(piece_push);
      piece_read  <= piece_read + 2'(piece_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (piece_push) begin
      piece_set[piece_write]    <= head_set;
      piece_id[piece_write]     <= head_fragment;
      piece_tunnel[piece_write] <= head_tunnel;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage registers: stage k holds the frame issued k cycles ago
  // ---------------------------------------------------------------------------
  logic [STAGES:1] stage_valid;
  logic [2:0]      stage_kind [1:STAGES];
  logic [63:0]     dst_product_held;
  logic [6:0]      src_group_held [6:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= {stage_valid[STAGES-1:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_kind[1] <= head_kind;
    for (int k = 2; k <= STAGES; k++) begin
      stage_kind[k] <= stage_kind[k-1];
    end
  end

  logic lookup_src;
  logic lookup_dst;
  logic src_result;
  logic dst_result;
  logic decide;
  logic piece_decide;

  assign lookup_src   = stage_valid[2] && (stage_kind[2] == KIND_DATA || stage_kind[2] == KIND_FIRST);
  assign lookup_dst   = stage_valid[3] && (stage_kind[3] == KIND_DATA || stage_kind[3] == KIND_FIRST);
  assign src_result   = stage_valid[5] && (stage_kind[5] == KIND_DATA || stage_kind[5] == KIND_FIRST);
  assign dst_result   = stage_valid[6] && (stage_kind[6] == KIND_DATA || stage_kind[6] == KIND_FIRST);
  assign decide       = stage_valid[8] && stage_kind[8] != KIND_LATER;
  assign piece_decide = stage_valid[9] && stage_kind[9] == KIND_LATER;

  // ---------------------------------------------------------------------------
  // Binding lookups: source in stage 2, destination in stage 3
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (lookup_src) begin
      dst_product_held <= dst_product;
    end
  end

  always_comb begin
    bind_req_valid  = lookup_src || lookup_dst || config_bind_valid;
    bind_req_kind   = config_bind_kind;
    bind_req_bucket = src_product[8:0];
    bind_req_tag    = src_product[63:9];
    bind_req_bank   = config_bind_bank;
    bind_req_row    = config_bind_row;
    bind_req_wdata  = config_bind_wdata;
    if (lookup_src || lookup_dst) begin
      bind_req_kind = 2'd0;
    end
    if (lookup_dst) begin
      bind_req_bucket = dst_product_held[8:0];
      bind_req_tag    = dst_product_held[63:9];
    end
  end

  // Source group from stage 5, held for the stage named by its index
  always_ff @(posedge clk) begin
    if (src_result) begin
      src_group_held[6] <= bind_res_hit ? bind_res_group : default_src_group;
    end
    src_group_held[7] <= src_group_held[6];
    src_group_held[8] <= src_group_held[7];
  end

  assign count_src_miss = src_result && !bind_res_hit;
  assign count_dst_miss = dst_result && !bind_res_hit;

  // ---------------------------------------------------------------------------
  // Policy read in stage 6
  // ---------------------------------------------------------------------------
  always_comb begin
    policy_req_valid     = dst_result || config_policy_valid;
    policy_req_kind      = dst_result ? 2'd0 : config_policy_kind;
    policy_req_src_group = src_group_held[6];
    policy_req_dst_group = bind_res_hit ? bind_res_group : default_dst_group;
    policy_req_bank      = config_policy_bank;
    policy_req_row       = config_policy_row;
    policy_req_wdata     = config_policy_wdata;
  end

  // ---------------------------------------------------------------------------
  // Fragment state: later pieces read in stage 7, first pieces write in 8
  // ---------------------------------------------------------------------------
  assign fragment_read           = stage_valid[7] && stage_kind[7] == KIND_LATER;
  assign fragment_read_entry     = piece_set[piece_read];
  assign fragment_compare_id     = piece_id[piece_read];
  assign fragment_compare_tunnel = piece_tunnel[piece_read];

  assign fragment_write        = stage_valid[8] && stage_kind[8] == KIND_FIRST;
  assign fragment_write_entry  = piece_set[piece_read];
  assign fragment_write_id     = piece_id[piece_read];
  assign fragment_write_tunnel = piece_tunnel[piece_read];
  assign fragment_write_group  = src_group_held[8];
  assign fragment_write_action = policy_res_action;

  assign piece_pop = stage_valid[8] && (stage_kind[8] == KIND_FIRST || stage_kind[8] == KIND_LATER);

  // ---------------------------------------------------------------------------
  // Decisions: stage 8 for data, first pieces and the rest, stage 9 for later pieces
  // ---------------------------------------------------------------------------
  logic lookup_frame;

  assign lookup_frame = stage_kind[8] == KIND_DATA || stage_kind[8] == KIND_FIRST;

  always_comb begin
    decision_push   = decide || piece_decide;
    decision_permit = 1'b0;
    decision_action = 4'd0;
    decision_group  = 7'd0;
    if (piece_decide) begin
      decision_permit = fragment_found && fragment_action[0];
      decision_action = fragment_action;
      decision_group  = fragment_group;
    end
    else if (decide && lookup_frame) begin
      decision_permit = policy_res_action[0];
      decision_action = policy_res_action;
      decision_group  = src_group_held[8];
    end
  end

  assign count_frames_out    = (decide && lookup_frame && policy_res_action[0])
                            || (piece_decide && fragment_found && fragment_action[0]);
  assign count_policy_drop   = (decide && lookup_frame && !policy_res_action[0])
                            || (piece_decide && fragment_found && !fragment_action[0]);
  assign count_fragment_miss = piece_decide && !fragment_found;

endmodule
