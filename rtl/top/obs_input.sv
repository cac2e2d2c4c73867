module obs_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         obs_valid,
  output logic         obs_ready,
  input  logic [255:0] obs_data,
  output logic         pe_valid,
  input  logic         pe_ready,
  output logic [255:0] pe_data,
  input  logic [31:0]  damping,
  input  logic [31:0]  huber_threshold,
  output logic [31:0]  cfg_damping,
  output logic [31:0]  cfg_huber_threshold,
  input  logic         close_request,
  output logic         input_closed,
  output logic         idle,
  output logic [31:0]  obs_count,
  output logic [15:0]  frame_errors
);

  import scu_revision_pkg::*;

  logic ready;
  logic [1:0] position;
  logic searching;
  logic orphan;
  logic landmark_open;
  logic [2:0] held;
  logic sending;
  logic [1:0] send_index;
  logic closed;

  // control word of the beat at the port
  logic [1:0] field;
  logic first;
  logic accept;

  assign field = obs_data[225:224];
  assign first = obs_data[226];
  assign accept = obs_valid & ready;

  // framing
  logic aligned;
  logic found;
  logic framed;
  logic misaligned;
  logic orphan_beat;
  logic keep;
  logic commit;
  logic sample;
  logic slot0_last;

  assign aligned = field == position;
  assign found = accept & searching & (field == 2'd0) & first;
  assign framed = accept & ~searching & aligned;
  assign misaligned = accept & ~searching & ~aligned;
  assign orphan_beat = (position == 2'd0) ? ~first & ~landmark_open : orphan;
  assign keep = found | (framed & ~orphan_beat);
  assign commit = framed & (position == 2'd2) & ~orphan;
  assign sample = accept & (position == 2'd0) & (field == 2'd0) & first;

  logic [1:0] position_next;
  logic landmark_open_next;

  always_comb begin
    position_next = position;
    if (misaligned) begin
      position_next = 2'd0;
    end else if (found) begin
      position_next = 2'd1;
    end else if (framed) begin
      position_next = (position == 2'd2) ? 2'd0 : position + 2'd1;
    end
  end

  assign landmark_open_next = commit ? ~slot0_last : landmark_open;

  // slot occupancy
  logic sent;
  logic [2:0] held_next;
  logic closed_next;

  assign sent = sending & pe_ready;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      held_next[k] = held[k];
      if (sent && send_index == k[1:0]) begin
        held_next[k] = 1'b0;
      end
      if (misaligned && k[1:0] < position) begin
        held_next[k] = 1'b0;
      end
      if (keep && position == k[1:0]) begin
        held_next[k] = 1'b1;
      end
    end
  end

  logic next_slot_held;

  always_comb begin
    case (position_next)
      2'd0: next_slot_held = held_next[0];
      2'd1: next_slot_held = held_next[1];
      default: next_slot_held = held_next[2];
    endcase
  end

  // the input closes only where neither an observation nor a landmark is open at the point engine
  assign closed_next = close_request & (closed | (~landmark_open_next & (position_next == 2'd0)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      position <= 2'd0;
      searching <= 1'b1;
      orphan <= 1'b0;
      landmark_open <= 1'b0;
      held <= 3'd0;
      sending <= 1'b0;
      send_index <= 2'd0;
      closed <= 1'b0;
    end else begin
      ready <= ~closed_next & ~next_slot_held;
      position <= position_next;
      if (misaligned) begin
        searching <= 1'b1;
      end else if (found) begin
        searching <= 1'b0;
      end
      if (found) begin
        orphan <= 1'b0;
      end else if (framed && position == 2'd0) begin
        orphan <= ~first & ~landmark_open;
      end
      landmark_open <= landmark_open_next;
      held <= held_next;
      if (commit) begin
        sending <= 1'b1;
        send_index <= 2'd0;
      end else if (sent) begin
        sending <= send_index != 2'd2;
        send_index <= (send_index == 2'd2) ? 2'd0 : send_index + 2'd1;
      end
      closed <= closed_next;
    end
  end

  assign obs_ready = ready;
  assign input_closed = closed;
  assign idle = ~sending;

  // beat slots, written at the port
  logic [2:0] slot_clk;
  logic [2:0] slot_write;
  logic [191:0] slot_words [3];
  logic [31:0] slot0_residual;
  logic [31:0] slot1_residual;
  logic slot0_first;
  logic [7:0] slot0_camera;

  for (genvar k = 0; k < 3; k++) begin : g_slot
    assign slot_write[k] = accept & (position == 2'(k));

    clock_gate u_gate (
      .clk(clk),
      .enable(slot_write[k]),
      .test_enable(scan_en),
      .gated_clk(slot_clk[k])
    );

    logic [191:0] words;

    always_ff @(posedge slot_clk[k]) begin
      words <= obs_data[191:0];
    end

    assign slot_words[k] = words;
  end

  always_ff @(posedge slot_clk[0]) begin
    slot0_residual <= obs_data[223:192];
    slot0_first <= first;
    slot0_last <= obs_data[227];
    slot0_camera <= obs_data[239:232];
  end

  always_ff @(posedge slot_clk[1]) begin
    slot1_residual <= obs_data[223:192];
  end

  // beats to the point engine, with reserved fields as zero
  logic [31:0] residual_out [2];

  assign residual_out[0] = HUBER_ENABLE ? slot0_residual : 32'd0;
  assign residual_out[1] = HUBER_ENABLE ? slot1_residual : 32'd0;

  always_comb begin
    case (send_index)
      2'd0: pe_data = {16'd0, slot0_camera, 4'd0, slot0_last, slot0_first, 2'd0, residual_out[0], slot_words[0]};
      2'd1: pe_data = {30'd0, 2'd1, residual_out[1], slot_words[1]};
      default: pe_data = {30'd0, 2'd2, 32'd0, slot_words[2]};
    endcase
  end

  assign pe_valid = sending;

  // configuration of the landmark whose first beat was taken last
  logic sample_clk;

  clock_gate u_sample_gate (
    .clk(clk),
    .enable(sample),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    cfg_damping <= damping;
  end

  if (HUBER_ENABLE) begin : g_huber
    always_ff @(posedge sample_clk) begin
      cfg_huber_threshold <= huber_threshold;
    end
  end else begin : g_no_huber
    assign cfg_huber_threshold = huber_threshold;
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      obs_count <= 32'd0;
      frame_errors <= 16'd0;
    end else begin
      if (commit) begin
        obs_count <= obs_count + 32'd1;
      end
      if (misaligned && frame_errors != 16'hFFFF) begin
        frame_errors <= frame_errors + 16'd1;
      end
    end
  end

endmodule
