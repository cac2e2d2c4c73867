module tile_sequencer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        link_valid,
  output logic        link_ready,
  input  logic [1:0]  link_op,
  input  logic [5:0]  link_slot,
  output logic [11:0] beat_load,
  output logic        issue,
  output logic        issue_pair,
  output logic        issue_entry,
  output logic [2:0]  issue_step,
  output logic [1:0]  issue_pass,
  output logic [2:0]  issue_element,
  output logic [7:0]  issue_base,
  output logic        issue_last,
  input  logic        release_valid,
  input  logic        release_entry,
  output logic        command_start,
  output logic        command_read,
  output logic [7:0]  command_base,
  input  logic        command_done,
  output logic        idle
);

  import scu_pkg::*;

  localparam int STEPS = 6 / TILE_LANES;
  localparam int DRAIN = 2 * (TILE_LANES - 1) + FMA_LATENCY + 1;

  // queue of two entries
  logic       write_entry;
  logic [2:0] write_beat;
  logic       read_entry;
  logic [1:0] entry_full;
  logic [1:0] entry_op [2];
  logic [7:0] entry_base [2];
  logic       accept;
  logic       accept_update;
  logic       entry_done;

  assign link_ready = reset_n & ~entry_full[write_entry];
  assign accept = link_valid & link_ready;
  assign accept_update = accept & ~link_op[1];
  assign entry_done = accept & (link_op[1] | (write_beat == 3'd5));

  for (genvar entry = 0; entry < 2; entry++) begin : g_load
    for (genvar beat = 0; beat < 6; beat++) begin : g_beat
      assign beat_load[6 * entry + beat] = accept_update & (write_entry == entry) & (write_beat == beat);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_entry <= 1'b0;
      write_beat <= 3'd0;
    end else if (entry_done) begin
      write_entry <= ~write_entry;
      write_beat <= 3'd0;
    end else if (accept) begin
      write_beat <= write_beat + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & (write_beat == 3'd0)) begin
      entry_op[write_entry] <= link_op;
      entry_base[write_entry] <= {link_slot, 2'b00} + {1'b0, link_slot, 1'b0};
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

  assign head_update = entry_full[read_entry] & ~entry_op[read_entry][1];
  assign head_command = entry_full[read_entry] & entry_op[read_entry][1];
  assign next_update = entry_full[~read_entry] & ~entry_op[~read_entry][1];

  // a new item starts only on an even cycle, so that every row read falls on an odd cycle and
  // every write-back on an even one, and the lanes never meet on a macro port.
  assign start = ~issue & head_update & phase;
  assign item_end = issue_last;
  assign command_start = ~issue & head_command & ~command_busy & (drain == 4'd0);
  assign command_read = entry_op[read_entry][0];
  assign command_base = entry_base[read_entry];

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
      read_entry <= 1'b0;
    end else if (item_end | command_done) begin
      read_entry <= ~read_entry;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_full
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_full[entry] <= 1'b0;
      end else if (entry_done & (write_entry == entry)) begin
        entry_full[entry] <= 1'b1;
      end else if ((release_valid & (release_entry == entry)) | (command_done & (read_entry == entry))) begin
        entry_full[entry] <= 1'b0;
      end
    end
  end

  // issue order of lane 0: steps, passes, elements
  logic last_element;
  logic last_pass;
  logic last_step;

  assign issue_entry = read_entry;
  assign issue_pair = entry_op[read_entry][0];
  assign issue_base = entry_base[read_entry];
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
      idle <= (entry_full == 2'b00) & (write_beat == 3'd0) & ~issue & (drain == 4'd0) & ~command_busy;
    end
  end

endmodule
