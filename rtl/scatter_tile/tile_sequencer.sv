module tile_sequencer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        link_valid,
  output logic        link_ready,
  input  logic [1:0]  link_op,
  input  logic [5:0]  link_slot,
  output logic [6 * scu_pkg::OPERAND_ENTRIES-1:0] beat_load,
  output logic        issue,
  output logic        issue_pair,
  output logic [1:0]  issue_entry,
  output logic [2:0]  issue_step,
  output logic [1:0]  issue_pass,
  output logic [2:0]  issue_element,
  output logic [7:0]  issue_base,
  output logic        issue_last,
  input  logic        release_valid,
  input  logic [1:0]  release_entry,
  output logic        command_start,
  output logic        command_read,
  output logic [7:0]  command_base,
  input  logic        command_done,
  output logic        idle
);

  import scu_pkg::*;

  localparam int STEPS = 6 / TILE_LANES;
  localparam int DRAIN = 2 * (TILE_LANES - 1) + FMA_LATENCY + 1;

  localparam int ENTRIES = OPERAND_ENTRIES;

  // queue of entries in a ring
  logic [1:0]         write_entry;
  logic [2:0]         write_beat;
  logic [1:0]         read_entry;
  logic [1:0]         after_read;
  logic [ENTRIES-1:0] entry_full;
  logic [1:0]         entry_op [ENTRIES];
  logic [7:0]         entry_base [ENTRIES];
  logic               accept;
  logic               accept_update;
  logic               entry_done;

  function automatic logic [1:0] next_entry(logic [1:0] entry);
    return entry == 2'(ENTRIES - 1) ? 2'd0 : entry + 2'd1;
  endfunction

  // entry fields by an explicit select, since an index has a code with no entry
  logic       write_full;
  logic       read_full;
  logic       after_full;
  logic [1:0] read_op;
  logic [1:0] after_op;
  logic [7:0] read_base;

  assign after_read = next_entry(read_entry);

  always_comb begin
    write_full = entry_full[0];
    read_full = entry_full[0];
    after_full = entry_full[0];
    read_op = entry_op[0];
    after_op = entry_op[0];
    read_base = entry_base[0];
    for (int e = 1; e < ENTRIES; e++) begin
      if (write_entry == 2'(e)) write_full = entry_full[e];
      if (read_entry == 2'(e)) begin
        read_full = entry_full[e];
        read_op = entry_op[e];
        read_base = entry_base[e];
      end
      if (after_read == 2'(e)) begin
        after_full = entry_full[e];
        after_op = entry_op[e];
      end
    end
  end

  assign link_ready = reset_n & ~write_full;
  assign accept = link_valid & link_ready;
  assign accept_update = accept & ~link_op[1];
  assign entry_done = accept & (link_op[1] | (write_beat == 3'd5));

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_load
    for (genvar beat = 0; beat < 6; beat++) begin : g_beat
      assign beat_load[6 * entry + beat] = accept_update & (write_entry == 2'(entry)) & (write_beat == 3'(beat));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_entry <= 2'd0;
      write_beat <= 3'd0;
    end else if (entry_done) begin
      write_entry <= next_entry(write_entry);
      write_beat <= 3'd0;
    end else if (accept) begin
      write_beat <= write_beat + 3'd1;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_fields
    always_ff @(posedge clk) begin
      if (accept & (write_beat == 3'd0) & (write_entry == 2'(entry))) begin
        entry_op[entry] <= link_op;
        entry_base[entry] <= {link_slot, 2'b00} + {1'b0, link_slot, 1'b0};
      end
    end
  end

  // head of the queue
  logic head_update;
  logic head_command;
  logic next_update;
  logic command_busy;
  logic phase;
  logic [3:0] drain;
  logic item_end;
  logic start;

  assign head_update = read_full & ~read_op[1];
  assign head_command = read_full & read_op[1];
  assign next_update = after_full & ~after_op[1];

  // a new item starts only on an even cycle, so that every row read falls on an odd cycle and
  // every write-back on an even one, and the lanes never meet on a macro port.
  assign start = ~issue & head_update & phase;
  assign item_end = issue_last;
  assign command_start = ~issue & head_command & ~command_busy & (drain == 4'd0);
  assign command_read = read_op[0];
  assign command_base = read_base;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= 1'b0;
      drain <= 4'd0;
      command_busy <= 1'b0;
    end else begin
      phase <= ~phase;
      if (issue) begin
        drain <= 4'(DRAIN);
      end else if (drain != 4'd0) begin
        drain <= drain - 4'd1;
      end
      if (command_start) begin
        command_busy <= 1'b1;
      end else if (command_done) begin
        command_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_entry <= 2'd0;
    end else if (item_end | command_done) begin
      read_entry <= after_read;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_full
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_full[entry] <= 1'b0;
      end else if (entry_done & (write_entry == 2'(entry))) begin
        entry_full[entry] <= 1'b1;
      end else if ((release_valid & (release_entry == 2'(entry))) | (command_done & (read_entry == 2'(entry)))) begin
        entry_full[entry] <= 1'b0;
      end
    end
  end

  // issue order of lane 0: steps, passes, elements
  logic last_element;
  logic last_pass;
  logic last_step;

  assign issue_entry = read_entry;
  assign issue_pair = read_op[0];
  assign issue_base = read_base;
  assign last_element = issue_element == 3'd5;
  assign last_pass = issue_pass == (issue_pair ? 2'd2 : 2'd0);
  assign last_step = issue_step == 3'(STEPS - 1);
  assign issue_last = issue & last_element & last_pass & last_step;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue <= 1'b0;
      issue_step <= 3'd0;
      issue_pass <= 2'd0;
      issue_element <= 3'd0;
    end else if (issue) begin
      if (item_end) begin
        issue <= next_update;
      end
      if (!last_element) begin
        issue_element <= issue_element + 3'd1;
      end else begin
        issue_element <= 3'd0;
        if (!last_pass) begin
          issue_pass <= issue_pass + 2'd1;
        end else begin
          issue_pass <= 2'd0;
          if (!last_step) begin
            issue_step <= issue_step + 3'd1;
          end else begin
            issue_step <= 3'd0;
          end
        end
      end
    end else if (start) begin
      issue <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= (entry_full == '0) & (write_beat == 3'd0) & ~issue & (drain == 4'd0) & ~command_busy;
    end
  end

endmodule
