// Recent-frame filter

module recent_frame_filter
  import de_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // lookups of both lanes
  input  logic [1:0][FRAME_W-1:0] lookup_frame,
  output logic [1:0]              lookup_hit,

  // inserts of the frames looked up this cycle
  input  logic [1:0]              insert,

  // words granted to the hands
  input  logic [3:0]              sweep_clear_valid,
  input  logic [3:0][FRAME_W-5:0] sweep_clear_word,

  // frame parked by a commit
  input  logic                    park_clear_valid,
  input  logic [FRAME_W-1:0]      park_clear_frame
);

  localparam int ENTRIES = 16;

  logic [ENTRIES-1:0]             entry_valid;
  logic [FRAME_W-1:0]             entry_frame [ENTRIES];
  logic [FRAME_W-1:0]             candidate_frame [ENTRIES+2];
  logic [ENTRIES+1:0]             candidate_clear;
  logic [ENTRIES-1:0]             stored_clear;
  logic [1:0]                     incoming_clear;
  logic [1:0]                     inserted;
  logic [3:0]                     inserted_pointer;
  logic [3:0]                     inserted_second;
  logic [ENTRIES-1:0]             entry_clear;
  logic [ENTRIES-1:0]             entry_live;
  logic [1:0][ENTRIES-1:0]        entry_match;
  logic                           same_frame;
  logic                           insert_second;
  logic [3:0]                     insert_pointer;
  logic [3:0]                     second_pointer;
  logic [ENTRIES-1:0]             load_first;
  logic [ENTRIES-1:0]             load_second;
  logic [ENTRIES-1:0]             entry_clock;

  // match the clears a cycle ahead
  // A clear must take effect one cycle after its grant, as if the entries had gone at the grant. The match is
  // made in the grant cycle and registered, against each entry as it will stand in the next cycle, so a frame
  // inserted in the grant cycle is compared as it comes in. A parked frame leaves the filter, so that its first
  // access after the commit makes a set and tracks it again even when no sweep of its word comes first.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      candidate_frame[i] = entry_frame[i];
    end
    candidate_frame[ENTRIES] = lookup_frame[0];
    candidate_frame[ENTRIES+1] = lookup_frame[1];
  end

  always_comb begin
    for (int c = 0; c < ENTRIES + 2; c++) begin
      candidate_clear[c] = park_clear_valid && candidate_frame[c] == park_clear_frame;
      for (int h = 0; h < 4; h++) begin
        if (sweep_clear_valid[h] && candidate_frame[c][FRAME_W-1:4] == sweep_clear_word[h]) begin
          candidate_clear[c] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stored_clear <= '0;
      incoming_clear <= '0;
      inserted <= '0;
    end else begin
      stored_clear <= candidate_clear[ENTRIES-1:0];
      incoming_clear <= candidate_clear[ENTRIES+1:ENTRIES];
      inserted <= {insert_second, insert[0]};
    end
  end

  always_ff @(posedge clk) begin
    inserted_pointer <= insert_pointer;
  end

  // take an entry inserted in the last cycle by the match of its incoming frame
  // The insert's choice of entry comes late in the cycle, so it is registered and applied here, on the way
  // to the lookups, rather than in front of the match registers.
  assign inserted_second = inserted_pointer + {3'd0, inserted[0]};

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (inserted[1] && inserted_second == 4'(i)) begin
        entry_clear[i] = incoming_clear[1];
      end else if (inserted[0] && inserted_pointer == 4'(i)) begin
        entry_clear[i] = incoming_clear[0];
      end else begin
        entry_clear[i] = stored_clear[i];
      end
    end
  end

  assign entry_live = entry_valid & ~entry_clear;

  // look up both lanes
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_match[l][i] = entry_live[i] && entry_frame[i] == lookup_frame[l];
      end
      lookup_hit[l] = |entry_match[l];
    end
  end

  // insert one entry when both lanes miss on one frame
  assign same_frame = lookup_frame[0] == lookup_frame[1];
  assign insert_second = insert[1] && !(insert[0] && same_frame);
  assign second_pointer = insert_pointer + {3'd0, insert[0]};

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      load_first[i] = insert[0] && insert_pointer == 4'(i);
      load_second[i] = insert_second && second_pointer == 4'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_pointer <= '0;
      entry_valid <= '0;
    end else begin
      insert_pointer <= second_pointer + {3'd0, insert_second};
      entry_valid <= entry_live | load_first | load_second;
    end
  end

  // entry frames on gated clocks
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [FRAME_W-1:0] stored_frame;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_first[i] | load_second[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      stored_frame <= load_second[i] ? lookup_frame[1] : lookup_frame[0];
    end

    assign entry_frame[i] = stored_frame;
  end

endmodule
