// ---------------------------------------------------------------------------
// binding_lookup.sv : binding table access and bucket compare
// ---------------------------------------------------------------------------

module binding_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic [1:0]   req_kind,
  input  logic [8:0]   req_bucket,
  input  logic [54:0]  req_tag,
  input  logic [1:0]   req_bank,
  input  logic [7:0]   req_row,
  input  logic [127:0] req_wdata,
  input  logic         clear_valid,
  input  logic [7:0]   clear_row,
  output logic         res_valid,
  output logic         res_hit,
  output logic [6:0]   res_group,
  output logic [127:0] res_rdata
);

  localparam logic [1:0] KIND_LOOKUP = 2'd0;
  localparam logic [1:0] KIND_READ   = 2'd1;
  localparam logic [1:0] KIND_WRITE  = 2'd2;
  localparam int         SLOTS       = 4;

  logic             lookup;
  logic             read;
  logic             write;
  logic [7:0]       request_row;
  logic [SLOTS-1:0] bank_ce;
  logic             bank_we;
  logic [7:0]       bank_addr;
  logic [127:0]     bank_wdata;
  logic [127:0]     bank_rdata [SLOTS];
  logic             lookup_pending;
  logic [SLOTS-1:0] read_pending;
  logic             pending_half;
  logic [54:0]      pending_tag;
  logic [SLOTS-1:0] match;
  logic [6:0]       slot_group [SLOTS];
  logic [SLOTS-1:0] winner;
  logic [6:0]       group;
  logic [127:0]     read_word;

  genvar slot;

  // ---------------------------------------------------------------------------
  // Macro access
  // ---------------------------------------------------------------------------
  assign lookup = req_valid && req_kind == KIND_LOOKUP;
  assign read   = req_valid && req_kind == KIND_READ;
  assign write  = req_valid && req_kind == KIND_WRITE;

  assign request_row = lookup ? req_bucket[8:1] : req_row;
  assign bank_addr   = clear_valid ? clear_row : request_row;
  assign bank_we     = clear_valid || write;
  // Configuration data is zero from reset to the end of the clear, so the
  // clear needs no mux on the write data.
  assign bank_wdata  = req_wdata;

  assign bank_ce[0] = clear_valid || lookup || ((read || write) && req_bank == 2'd0);
  assign bank_ce[1] = clear_valid || lookup || ((read || write) && req_bank == 2'd1);
  assign bank_ce[2] = clear_valid || lookup || ((read || write) && req_bank == 2'd2);
  assign bank_ce[3] = clear_valid || lookup || ((read || write) && req_bank == 2'd3);

  sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata[0])
  );

  sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1])
  );

  sram_256x128 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata[2])
  );

  sram_256x128 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata[3])
  );

  // ---------------------------------------------------------------------------
  // Request stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_pending <= 1'b0;
      read_pending   <= '0;
    end
    else begin
      lookup_pending <= lookup;
      read_pending   <= read ? 4'b0001 << req_bank : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    pending_half <= req_bucket[0];
    pending_tag  <= req_tag;
  end

  // ---------------------------------------------------------------------------
  // Bucket compare
  // ---------------------------------------------------------------------------
  // Entry bits: valid [63], tag [62:8], group [7:1], reserved [0]. Both halves
  // of every slot are compared at once and the bucket's half selects only the
  // match bits and groups: the half select then drives 16 loads, not 256 ahead
  // of the tag compares (global-route timing of run 5 put the half register
  // ahead of the compares on the block's worst path, -61.9 ps). Each match
  // includes lookup_pending, which keeps hit and group at zero outside a
  // lookup whatever the macros drive.
  logic [63:0]      entry_low  [SLOTS];
  logic [63:0]      entry_high [SLOTS];
  logic [SLOTS-1:0] match_low;
  logic [SLOTS-1:0] match_high;

  for (slot = 0; slot < SLOTS; slot = slot + 1) begin : compare
    assign entry_low[slot]  = bank_rdata[slot][63:0];
    assign entry_high[slot] = bank_rdata[slot][127:64];
    assign match_low[slot]  = lookup_pending && entry_low[slot][63]  && entry_low[slot][62:8]  == pending_tag;
    assign match_high[slot] = lookup_pending && entry_high[slot][63] && entry_high[slot][62:8] == pending_tag;
  end

  // Word read
  assign read_word = (read_pending[0] ? bank_rdata[0] : 128'd0)
                   | (read_pending[1] ? bank_rdata[1] : 128'd0)
                   | (read_pending[2] ? bank_rdata[2] : 128'd0)
                   | (read_pending[3] ? bank_rdata[3] : 128'd0);

  // ---------------------------------------------------------------------------
  // Compare register
  // ---------------------------------------------------------------------------
  // The match bits and groups are registered ahead of the slot select, so a
  // lookup takes one cycle more. Macro output, tag compare, select and group
  // mux missed setup in one cycle at SS_aged (run 7 sign-off, -13.4 ps into
  // res_group). The word read keeps its cycle.
  logic             lookup_held;
  logic             half_held;
  logic [SLOTS-1:0] match_low_held;
  logic [SLOTS-1:0] match_high_held;
  logic [6:0]       group_low_held  [SLOTS];
  logic [6:0]       group_high_held [SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_held <= 1'b0;
    end
    else begin
      lookup_held <= lookup_pending;
    end
  end

  always_ff @(posedge clk) begin
    half_held       <= pending_half;
    match_low_held  <= match_low;
    match_high_held <= match_high;
    for (int k = 0; k < SLOTS; k++) begin
      group_low_held[k]  <= entry_low[k][7:1];
      group_high_held[k] <= entry_high[k][7:1];
    end
  end

  // ---------------------------------------------------------------------------
  // Slot select
  // ---------------------------------------------------------------------------
  for (slot = 0; slot < SLOTS; slot = slot + 1) begin : select
    assign match[slot]      = half_held ? match_high_held[slot] : match_low_held[slot];
    assign slot_group[slot] = half_held ? group_high_held[slot] : group_low_held[slot];
  end

  // Lowest slot wins
  assign winner[0] = match[0];
  assign winner[1] = match[1] && !match[0];
  assign winner[2] = match[2] && !(|match[1:0]);
  assign winner[3] = match[3] && !(|match[2:0]);

  assign group = (winner[0] ? slot_group[0] : 7'd0)
               | (winner[1] ? slot_group[1] : 7'd0)
               | (winner[2] ? slot_group[2] : 7'd0)
               | (winner[3] ? slot_group[3] : 7'd0);

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  // A lookup result is valid with the select, a word read with the compare
  // register. The two never meet, because configuration accesses wait for
  // every lookup ahead of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end
    else begin
      res_valid <= lookup_held || |read_pending;
    end
  end

  always_ff @(posedge clk) begin
    res_hit   <= |match;
    res_group <= group;
    res_rdata <= read_word;
  end

endmodule
