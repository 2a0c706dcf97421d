// ============================================================================
// orf_cache_directory.sv  Result cache tags, replacement and write-back
// ============================================================================

module orf_cache_directory
  import orf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 head_valid,
  input  logic [ADDR_W-1:0]                    head_addr,
  input  logic [LANES-1:0]                     head_lanes,
  input  logic [BANKS-1:0]                     head_bank,
  input  logic [ROW_W-1:0]                     head_row,
  input  logic [BANKS-1:0]                     awake,
  input  logic                                 touch_valid,
  input  logic [ENTRY_W-1:0]                   touch_entry,
  output logic [CACHE_ENTRIES-1:0]             entry_valid,
  output logic [CACHE_ENTRIES-1:0][ADDR_W-1:0] entry_addr,
  output logic [CACHE_ENTRIES-1:0]             entry_full,
  output logic [CACHE_ENTRIES-1:0]             entry_dirty,
  output logic                                 res_valid,
  output logic [ENTRY_W-1:0]                   res_entry,
  output logic [LANES-1:0]                     res_lanes,
  output logic [CACHE_ENTRIES-1:0]             fill_entry,
  output logic                                 wb_valid,
  output logic [ENTRY_W-1:0]                   wb_entry,
  output logic [BANK_W-1:0]                    wb_bank,
  output logic [BANKS-1:0]                     wb_bank_onehot,
  output logic [ROW_W-1:0]                     wb_row,
  output logic [LANES-1:0]                     wb_lanes,
  output logic [BANKS-1:0]                     bank_demand
);

  // --------------------------------------------------------------------------
  // Directory entries
  // --------------------------------------------------------------------------

  logic [CACHE_ENTRIES-1:0]                    valid_q;
  logic [CACHE_ENTRIES-1:0]                    dirty_q;
  logic [CACHE_ENTRIES-1:0]                    full_q;
  logic [CACHE_ENTRIES-1:0][ADDR_W-1:0]        addr_q;
  logic [CACHE_ENTRIES-1:0][LANES-1:0]         lanes_q;
  logic [CACHE_ENTRIES-1:0][BANKS-1:0]         bank_q;
  logic [CACHE_ENTRIES-1:0][ROW_W-1:0]         row_q;

  // older_q[i][j]: entry i was used less recently than entry j
  logic [CACHE_ENTRIES-1:0][CACHE_ENTRIES-1:0] older_q;
  logic [CACHE_ENTRIES-1:0][CACHE_ENTRIES-1:0] older_touched;
  logic [CACHE_ENTRIES-1:0][CACHE_ENTRIES-1:0] older_next;

  logic [CACHE_ENTRIES-1:0]                    hit_onehot;
  logic [CACHE_ENTRIES-1:0]                    clean;
  logic [CACHE_ENTRIES-1:0]                    lru_clean;
  logic [CACHE_ENTRIES-1:0]                    first_invalid;
  logic [CACHE_ENTRIES-1:0]                    victim;
  logic [CACHE_ENTRIES-1:0]                    target;
  logic [CACHE_ENTRIES-1:0]                    touch_onehot;
  logic [CACHE_ENTRIES-1:0]                    wb_candidate;
  logic [CACHE_ENTRIES-1:0]                    wb_onehot;
  logic [CACHE_ENTRIES-1:0]                    dirty_next;
  logic [CACHE_ENTRIES-1:0][BANKS-1:0]         bank_next;
  logic [BANKS-1:0]                            dirty_banks_next;
  logic [BANKS-1:0]                            dirty_banks_q;
  logic                                        hit;
  logic                                        fill_valid;
  logic                                        any_invalid;
  logic                                        any_clean;

  assign entry_valid = valid_q;
  assign entry_addr  = addr_q;
  assign entry_full  = full_q;
  assign entry_dirty = dirty_q;

  // --------------------------------------------------------------------------
  // Result head lookup
  // --------------------------------------------------------------------------

  always_comb begin
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      hit_onehot[e] = valid_q[e] && (addr_q[e] == head_addr);
    end
    hit = |hit_onehot;
  end

  // --------------------------------------------------------------------------
  // Victim choice
  // --------------------------------------------------------------------------

  // An invalid entry goes first, then the least recently used clean entry.
  // Dirty entries are never evicted, so a miss waits while all are dirty.
  always_comb begin
    clean       = valid_q & ~dirty_q;
    any_invalid = ~&valid_q;
    any_clean   = |clean;
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      first_invalid[e] = !valid_q[e];
      for (int j = 0; j < e; j++) begin
        first_invalid[e] = first_invalid[e] && valid_q[j];
      end
      lru_clean[e] = clean[e];
      for (int j = 0; j < CACHE_ENTRIES; j++) begin
        if (j != e) begin
          lru_clean[e] = lru_clean[e] && (!clean[j] || older_q[e][j]);
        end
      end
    end
    victim = any_invalid ? first_invalid : lru_clean;
  end

  // --------------------------------------------------------------------------
  // Result command
  // --------------------------------------------------------------------------

  always_comb begin
    res_valid  = head_valid && (hit || any_invalid || any_clean);
    fill_valid = res_valid && !hit;
    fill_entry = victim & {CACHE_ENTRIES{fill_valid}};
    target     = (hit ? hit_onehot : victim) & {CACHE_ENTRIES{res_valid}};
    res_lanes  = head_lanes & {LANES{res_valid}};
    res_entry  = '0;
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      if (target[e]) begin
        res_entry |= ENTRY_W'(e);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write-back choice
  // --------------------------------------------------------------------------

  // Lowest dirty entry with its bank awake
  always_comb begin
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      wb_candidate[e] = valid_q[e] && dirty_q[e] && |(bank_q[e] & awake);
    end
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      wb_onehot[e] = wb_candidate[e];
      for (int j = 0; j < e; j++) begin
        wb_onehot[e] = wb_onehot[e] && !wb_candidate[j];
      end
    end
    wb_valid       = |wb_candidate;
    wb_entry       = '0;
    wb_bank_onehot = '0;
    wb_row         = '0;
    wb_lanes       = '0;
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      if (wb_onehot[e]) begin
        wb_entry |= ENTRY_W'(e);
      end
      wb_bank_onehot |= bank_q[e]  & {BANKS{wb_onehot[e]}};
      wb_row         |= row_q[e]   & {ROW_W{wb_onehot[e]}};
      wb_lanes       |= lanes_q[e] & {LANES{wb_onehot[e]}};
    end
    wb_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (wb_bank_onehot[b]) begin
        wb_bank |= BANK_W'(b);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Dirty state
  // --------------------------------------------------------------------------

  // A result that hits the entry under write-back keeps it dirty, because
  // the write-back has read the cache before that result lands. The banks
  // of dirty entries are registered from the next state.
  always_comb begin
    dirty_banks_next = '0;
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      dirty_next[e]     = target[e] || (dirty_q[e] && !wb_onehot[e]);
      bank_next[e]      = fill_entry[e] ? head_bank : bank_q[e];
      dirty_banks_next |= bank_next[e] & {BANKS{dirty_next[e]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty_banks_q <= '0;
    end else begin
      dirty_banks_q <= dirty_banks_next;
    end
  end

  assign bank_demand = dirty_banks_q;

  // --------------------------------------------------------------------------
  // Recency order
  // --------------------------------------------------------------------------

  // The cache read touch comes from the previous cycle's command register,
  // which keeps the late cache grant off this update. The result touch is
  // applied last and counts as the more recent use.
  always_comb begin
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      touch_onehot[e] = touch_valid && (touch_entry == ENTRY_W'(e));
    end
    for (int i = 0; i < CACHE_ENTRIES; i++) begin
      for (int j = 0; j < CACHE_ENTRIES; j++) begin
        if (touch_onehot[i]) begin
          older_touched[i][j] = 1'b0;
        end else if (touch_onehot[j]) begin
          older_touched[i][j] = (i != j);
        end else begin
          older_touched[i][j] = older_q[i][j];
        end
      end
    end
    for (int i = 0; i < CACHE_ENTRIES; i++) begin
      for (int j = 0; j < CACHE_ENTRIES; j++) begin
        if (target[i]) begin
          older_next[i][j] = 1'b0;
        end else if (target[j]) begin
          older_next[i][j] = (i != j);
        end else begin
          older_next[i][j] = older_touched[i][j];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // State update
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      dirty_q <= '0;
      for (int i = 0; i < CACHE_ENTRIES; i++) begin
        for (int j = 0; j < CACHE_ENTRIES; j++) begin
          older_q[i][j] <= (i < j);
        end
      end
    end else begin
      older_q <= older_next;
      valid_q <= valid_q | target;
      dirty_q <= dirty_next;
    end
  end

  always_ff @(posedge clk) begin
    bank_q <= bank_next;
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      if (fill_entry[e]) begin
        addr_q[e]  <= head_addr;
        lanes_q[e] <= head_lanes;
        full_q[e]  <= &head_lanes;
        row_q[e]   <= head_row;
      end else if (target[e]) begin
        lanes_q[e] <= lanes_q[e] | head_lanes;
        full_q[e]  <= &(lanes_q[e] | head_lanes);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  logic [CACHE_ENTRIES-1:0] hit_lower;

  always_comb begin
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      hit_lower[e] = 1'b0;
      for (int j = 0; j < e; j++) begin
        hit_lower[e] = hit_lower[e] || hit_onehot[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(head_valid && |(hit_onehot & hit_lower)))
        else $error("cache directory holds one address twice");
      assert (!(fill_valid && !(|victim)))
        else $error("cache fill without a victim");
      assert (!(|(fill_entry & valid_q & dirty_q)))
        else $error("dirty entry chosen as victim");
    end
  end

endmodule
