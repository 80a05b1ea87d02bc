// ============================================================================
// gce_tile_in.sv : tile framing, x line buffers and pass 1 feed
// ============================================================================
module gce_tile_in (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             step,

  // tile stream
  input  logic             tile_valid,
  output logic             tile_ready,
  input  logic [47:0]      tile_data,
  input  logic [31:0]      tile_desc,
  input  logic             tile_last,

  // line handoff
  output logic             line_ready,
  output logic [3:0]       line_exp,
  output logic             line_first,
  output logic [31:0]      line_desc,
  output logic             tile_abort,
  input  logic             line_take,

  // pass 1 points
  output logic [1:0][31:0] tile_point,

  // status
  output logic             idle,
  output logic             frame_error
);

  localparam logic [10:0] LAST_BEAT = 11'd2047;

  // Bits 22 to 8 of mag(q), the only ones that move e_line off -7
  function automatic logic [14:0] high_bits(input logic [15:0] upper);
    high_bits = upper[14:0] ^ {15{upper[15]}};
  endfunction

  // Line shift s = e_line + 7, from the highest set bit of the line
  function automatic logic [3:0] line_shift(input logic [14:0] bits);
    line_shift = 4'd0;
    for (int i = 0; i < 15; i++) begin
      if (bits[i]) begin
        line_shift = 4'(i + 1);
      end
    end
  endfunction

  // ==========================================================================
  // Port stage
  // ==========================================================================

  // Every tile input lands in a register before any logic, and tile_ready is
  // a register, so the port paths take no logic and the clock gates of the
  // beat slots take their enables from registers. The stage is a two-entry
  // buffer: the head beat is offered to the framing below, and a second
  // entry takes the beat that arrives in the cycle after the framing stops.
  // The port accepts while the second entry is free and the core is enabled
  // or a tile is still arriving at the port, so a tile that has begun
  // always completes (interface specification, section 6.3).
  logic        head_valid;
  logic [47:0] head_data;
  logic [31:0] head_desc;
  logic        head_last;
  logic        spare_valid;
  logic [47:0] spare_data;
  logic [31:0] spare_desc;
  logic        spare_last;
  logic        port_ready_q;
  logic        port_open;
  logic        port_open_next;
  logic        push;
  logic        pop;
  logic        head_free;
  logic        spare_valid_next;
  logic        ready_q;

  assign tile_ready     = port_ready_q & ~rst;
  assign push           = tile_valid & port_ready_q;
  assign pop            = head_valid & ready_q;
  assign head_free      = ~head_valid | pop;
  assign spare_valid_next = spare_valid ? ~head_free : (push & ~head_free);
  assign port_open_next = push ? ~tile_last : port_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid   <= 1'b0;
      spare_valid  <= 1'b0;
      port_open    <= 1'b0;
      port_ready_q <= 1'b0;
    end else begin
      head_valid   <= spare_valid | push | ~head_free;
      spare_valid  <= spare_valid_next;
      port_open    <= port_open_next;
      port_ready_q <= ~spare_valid_next & (enable | port_open_next);
    end
  end

  // Data registers need no reset: each is read only with its valid flag.
  always_ff @(posedge clk) begin
    if (head_free) begin
      if (spare_valid) begin
        head_data <= spare_data;
        head_desc <= spare_desc;
        head_last <= spare_last;
      end else begin
        head_data <= tile_data;
        head_desc <= tile_desc;
        head_last <= tile_last;
      end
    end
    if (~spare_valid) begin
      spare_data <= tile_data;
      spare_desc <= tile_desc;
      spare_last <= tile_last;
    end
  end

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic [10:0] beat_cnt;
  logic [10:0] beat_cnt_next;
  logic        discard;
  logic        discard_next;
  logic        beat;
  logic        store;
  logic        early_last;
  logic        missing_last;
  logic        broken;
  logic        line_end;
  logic        drop_other;

  // The head beat is taken on the registered ready.
  assign beat         = pop;
  assign store        = beat & ~discard;
  assign early_last   = head_last & (beat_cnt != LAST_BEAT);
  assign missing_last = ~head_last & (beat_cnt == LAST_BEAT);
  assign broken       = store & (early_last | missing_last);
  assign line_end     = store & ~early_last & ~missing_last & (beat_cnt[2:0] == 3'd7);

  // Beyond line 0 the other buffer holds the previous line of the same tile.
  assign drop_other   = broken & (beat_cnt[10:3] != 8'd0);

  always_comb begin
    beat_cnt_next = beat_cnt;
    discard_next  = discard;
    if (beat) begin
      if (discard) begin
        discard_next = ~head_last;
      end else if (broken) begin
        beat_cnt_next = '0;
        discard_next  = missing_last;
      end else begin
        beat_cnt_next = beat_cnt + 11'd1;
      end
    end
  end

  // ==========================================================================
  // Buffer order
  // ==========================================================================

  logic [1:0] full;
  logic [1:0] full_next;
  logic       wr_ptr;
  logic       wr_ptr_next;
  logic       head_ptr;
  logic       head_ptr_next;
  logic       feeding;
  logic       feeding_next;
  logic       feed_buf;
  logic       feed_buf_next;
  logic [2:0] feed_cnt;
  logic [2:0] feed_cnt_next;

  always_comb begin
    full_next     = full;
    wr_ptr_next   = wr_ptr;
    head_ptr_next = head_ptr;
    feeding_next  = feeding;
    feed_buf_next = feed_buf;
    feed_cnt_next = feed_cnt;

    if (step & feeding) begin
      feed_cnt_next = feed_cnt + 3'd1;
      if (feed_cnt == 3'd7) begin
        feeding_next = 1'b0;
      end
    end

    if (line_take) begin
      full_next[head_ptr] = 1'b0;
      head_ptr_next       = ~head_ptr;
      feeding_next        = 1'b1;
      feed_buf_next       = head_ptr;
      feed_cnt_next       = 3'd1;
    end

    if (line_end) begin
      full_next[wr_ptr] = 1'b1;
      wr_ptr_next       = ~wr_ptr;
    end

    // drop the previous line of a broken tile, fed or not
    if (drop_other) begin
      full_next[~wr_ptr] = 1'b0;
      head_ptr_next      = wr_ptr;
      if (feed_buf_next != wr_ptr) begin
        feeding_next = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Registered from the next state, because the port has only part of the
  // cycle. A buffer is free once its last point has been loaded. A tile has
  // begun for the framing as soon as the port stage has accepted a beat of
  // it: every beat that the port stage holds or will hold is taken, whatever
  // ENABLE does, so that a tile the port has begun always reaches its
  // tile_last.
  logic receiving;
  logic receiving_next;
  logic begun_next;
  logic wr_free_next;
  logic room_next;

  assign receiving      = discard | (beat_cnt != 11'd0);
  assign receiving_next = discard_next | (beat_cnt_next != 11'd0);
  assign begun_next     = receiving_next | port_open_next | spare_valid | push | ~head_free;
  assign wr_free_next   = ~full_next[wr_ptr_next] & ~(feeding_next & (feed_buf_next == wr_ptr_next));
  assign room_next      = discard_next | (beat_cnt_next[2:0] != 3'd0) | wr_free_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_cnt <= '0;
      discard  <= 1'b0;
      full     <= 2'b00;
      wr_ptr   <= 1'b0;
      head_ptr <= 1'b0;
      feeding  <= 1'b0;
      feed_buf <= 1'b0;
      feed_cnt <= 3'd0;
      ready_q  <= 1'b0;
    end else begin
      beat_cnt <= beat_cnt_next;
      discard  <= discard_next;
      full     <= full_next;
      wr_ptr   <= wr_ptr_next;
      head_ptr <= head_ptr_next;
      feeding  <= feeding_next;
      feed_buf <= feed_buf_next;
      feed_cnt <= feed_cnt_next;
      ready_q  <= room_next & (enable | begun_next);
    end
  end

  // ==========================================================================
  // Abort and error
  // ==========================================================================

  // A line of an earlier good tile may still wait in the other buffer when a
  // tile breaks in its line 0. The abort is held back until that line is
  // taken, so that the sequencer never applies it to the earlier tile.
  logic abort_pending;
  logic abort_buf;
  logic abort_now;

  assign abort_now = abort_pending & ~full[abort_buf];

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_pending <= 1'b0;
      abort_buf     <= 1'b0;
      tile_abort    <= 1'b0;
      frame_error   <= 1'b0;
    end else begin
      tile_abort  <= abort_now;
      frame_error <= frame_error | broken;
      if (broken) begin
        abort_pending <= 1'b1;
        abort_buf     <= ~wr_ptr;
      end else if (abort_now) begin
        abort_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Line exponent
  // ==========================================================================

  logic [14:0] beat_bits;
  logic [14:0] line_bits;
  logic [14:0] line_bits_q;
  logic [3:0]  line_scale_new;

  assign beat_bits      = high_bits(head_data[23:8]) | high_bits(head_data[47:32]);
  assign line_bits      = (beat_cnt[2:0] == 3'd0) ? beat_bits : (line_bits_q | beat_bits);
  assign line_scale_new = line_shift(line_bits);

  always_ff @(posedge clk) begin
    if (rst) begin
      line_bits_q <= '0;
    end else if (store) begin
      line_bits_q <= line_bits;
    end
  end

  // ==========================================================================
  // Line buffers
  // ==========================================================================

  logic [1:0][7:0] slot_write;
  logic [47:0]     line_data  [2][8];
  logic [3:0]      line_scale [2];
  logic            line_start [2];
  logic [31:0]     line_tile  [2];
  logic            tile_start;

  assign tile_start = beat_cnt == 11'd0;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar k = 0; k < 8; k++) begin : g_slot
      logic        slot_clk;
      logic [47:0] slot_q;

      assign slot_write[b][k] = store & (wr_ptr == 1'(b)) & (beat_cnt[2:0] == 3'(k));

      gce_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_write[b][k] | rst),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_q <= head_data;
      end

      assign line_data[b][k] = slot_q;

      // tile fields with the first beat
      if (k == 0) begin : g_head
        logic [31:0] desc_q;
        logic        first_q;

        always_ff @(posedge slot_clk) begin
          if (rst) begin
            desc_q  <= '0;
            first_q <= 1'b0;
          end else begin
            desc_q  <= tile_start ? head_desc : line_tile[1-b];
            first_q <= tile_start;
          end
        end

        assign line_tile[b]  = desc_q;
        assign line_start[b] = first_q;
      end

      // exponent with the last beat
      if (k == 7) begin : g_tail
        logic [3:0] scale_q;

        always_ff @(posedge slot_clk) begin
          if (rst) begin
            scale_q <= '0;
          end else begin
            scale_q <= line_scale_new;
          end
        end

        assign line_scale[b] = scale_q;
      end
    end
  end

  // ==========================================================================
  // Line handoff
  // ==========================================================================

  // e_line = 8 leaves as 4'b1000, which is free because -8 never occurs.
  assign line_ready = full[head_ptr];
  assign line_exp   = line_scale[head_ptr] - 4'd7;
  assign line_first = line_start[head_ptr];
  assign line_desc  = line_tile[head_ptr];

  assign idle = ~head_valid & ~spare_valid & ~receiving & (full == 2'b00) & ~feeding & ~abort_pending;

  // ==========================================================================
  // Point feed
  // ==========================================================================

  // The stage holds the raw charges and shift of the next point to load, so
  // that the line select and the conversion each get a cycle. Element 0
  // reads beats 0 and 4 only, which are in place before the last beat
  // completes the line. The shift of a line completing now comes from the
  // encoder. A drop is left out of the select, because after a drop no line
  // is ready and no feed runs until the stage has been reloaded.
  logic             next_feeding;
  logic             next_buf;
  logic [2:0]       next_elem;
  logic [1:0]       next_slot;
  logic [47:0]      low_beat;
  logic [47:0]      high_beat;
  logic [1:0][23:0] next_charge;
  logic [3:0]       next_shift;
  logic [3:0]       stage_shift;
  logic [1:0][23:0] stage_charge;

  // x-mode order: lane 0 x = {c[1], c[2], c[0]}, lane 1 x + 8
  assign next_feeding   = line_take | (feeding & ~(step & (feed_cnt == 3'd7)));
  assign next_buf       = (next_feeding & ~line_take) ? feed_buf : head_ptr;
  assign next_elem      = next_feeding ? feed_cnt_next : 3'd0;
  assign next_slot      = {next_elem[1], next_elem[2]};
  assign low_beat       = line_data[next_buf][{1'b0, next_slot}];
  assign high_beat      = line_data[next_buf][{1'b1, next_slot}];
  assign next_charge[0] = next_elem[0] ? low_beat[47:24] : low_beat[23:0];
  assign next_charge[1] = next_elem[0] ? high_beat[47:24] : high_beat[23:0];
  assign next_shift     = (line_end & (wr_ptr == next_buf)) ? line_scale_new : line_scale[next_buf];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_shift  <= '0;
      stage_charge <= '0;
    end else begin
      stage_shift  <= next_shift;
      stage_charge <= next_charge;
    end
  end

  // u = sat(rnd(q, s - 7), 16). The charge is scaled by 2^8 so that one right
  // shift covers both signs of the exponent and keeps the rounding bit. The
  // line's own exponent bounds every charge of the line, so the scaled value
  // fits 17 bits and only a round-up to 2^15 saturates. Each carry of the
  // round-up is a plain AND of the bits below, to keep it off a ripple chain.
  logic [1:0][31:0] point_scaled;
  logic [1:0][15:0] point_round;
  logic [1:0][15:0] point_value;
  logic [1:0][15:0] point_re;

  for (genvar n = 0; n < 2; n++) begin : g_lane
    assign point_scaled[n] = signed'({stage_charge[n], 8'd0}) >>> stage_shift;

    for (genvar i = 0; i < 16; i++) begin : g_bit
      assign point_round[n][i] = point_scaled[n][i+1] ^ (&point_scaled[n][i:0]);
    end

    assign point_value[n] = (~point_scaled[n][16] & point_round[n][15]) ? 16'h7fff : point_round[n];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      point_re <= '0;
    end else if (step & (line_take | feeding)) begin
      point_re <= point_value;
    end
  end

  assign tile_point[0] = {16'd0, point_re[0]};
  assign tile_point[1] = {16'd0, point_re[1]};

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    // a take needs a ready line and no feed in progress
    if (!rst && line_take) begin
      assert (line_ready && !feeding && step);
    end

    // 17-bit bound of the conversion
    if (!rst && step && (line_take || feeding)) begin
      assert (point_scaled[0][31:16] == {16{point_scaled[0][16]}});
      assert (point_scaled[1][31:16] == {16{point_scaled[1][16]}});
    end
  end

endmodule
