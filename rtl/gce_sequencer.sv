// ============================================================================
// gce_sequencer.sv : pass schedule, exponents and engine flow control
// ============================================================================
module gce_sequencer
  import gce_pkg::*;
(
  input  logic                   clk,
  input  logic                   engine_clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   enable,
  input  logic [7:0]             kexp_int,
  input  logic [7:0]             kexp_top,
  output logic                   tile_enable,

  // tile input
  input  logic                   line_ready,
  input  logic [3:0]             line_exp,
  input  logic                   line_first,
  input  logic [31:0]            line_desc,
  input  logic                   tile_abort,
  output logic                   line_take,

  // engine input
  output gce_tag_t               in_tag,
  output logic [1:0][3:0]        in_align,
  output logic                   kill,

  // buffer reads
  output logic                   read_valid,
  output logic                   read_set,
  output logic [1:0][1:0]        read_m,
  output logic [1:0][3:0]        read_y,
  output logic [1:0][3:0]        read_z,

  // buffer writes
  input  gce_tag_t               out_tag,
  input  logic signed [4:0]      out_shift,
  output logic                   write_set,
  output logic [1:0][1:0]        write_m,
  output logic [1:0][3:0]        write_y,
  output logic [1:0][3:0]        write_z,

  // output stage
  output logic [31:0]            out_desc,
  output logic signed [7:0]      out_exponent,
  input  logic                   out_room,

  // kernel
  output logic                   kernel_top,

  // engine state
  input  logic                   engine_busy,
  output logic                   engine_run,
  output logic                   engine_idle
);

  // ==========================================================================
  // Stages of a tile
  // ==========================================================================
  localparam logic [2:0] STAGE_PASS1   = 3'd0;
  localparam logic [2:0] STAGE_BUBBLE1 = 3'd1;
  localparam logic [2:0] STAGE_PASS2   = 3'd2;
  localparam logic [2:0] STAGE_PASS3   = 3'd3;
  localparam logic [2:0] STAGE_PASS4   = 3'd4;
  localparam logic [2:0] STAGE_PASS5   = 3'd5;
  localparam logic [2:0] STAGE_BUBBLE5 = 3'd6;
  localparam logic [2:0] STAGE_PASS6   = 3'd7;

  // ==========================================================================
  // Schedule cursor
  // ==========================================================================
  // The cursor names the frame whose elements enter E0 from phase 3 of the
  // previous frame to phase 2 of its own. It moves on at the end of phase 2.
  // In pass 1 the slot field is the line index (z, y), and during an empty
  // slot it is the index of the next line to take.
  logic [1:0] phase_q;
  logic [2:0] stage_q;
  logic [7:0] slot_q;
  logic [2:0] frame_q;
  logic       gap_q;

  logic [2:0] stage_d;
  logic [7:0] slot_d;
  logic [2:0] frame_d;
  logic       gap_d;
  logic       take;

  logic       stage_yz;
  logic       slot_end;
  logic       decide;
  logic       line_last;
  logic       lines_open;
  logic       tile_active;
  logic       abort_seen_q;
  logic       abort_pending_q;
  logic       restart;
  logic       sleep_q;

  assign stage_yz    = (stage_q >= STAGE_PASS2) && (stage_q <= STAGE_PASS5);
  assign slot_end    = stage_yz ? (frame_q == 3'd7) : frame_q[0];
  assign decide      = (phase_q == 2'd2) && slot_end;
  assign line_last   = !gap_q && (slot_q == 8'd255);
  assign tile_active = !((stage_q == STAGE_PASS1) && gap_q && (slot_q == 8'd0));

  // between the first and the last line of a tile
  assign lines_open  = (stage_q == STAGE_PASS1) && tile_active && !line_last;

  // A pending abort restarts pass 1 unless the next line of the current tile
  // is waiting, which shows that a later tile broke.
  assign restart = abort_pending_q && !(line_ready && !line_first);

  always_comb begin
    stage_d = stage_q;
    slot_d  = slot_q;
    frame_d = frame_q + 3'd1;
    gap_d   = gap_q;
    take    = 1'b0;
    if (slot_end) begin
      frame_d = 3'd0;
      gap_d   = 1'b0;
      case (stage_q)
        STAGE_PASS1: begin
          if (line_last) begin
            stage_d = STAGE_BUBBLE1;
            slot_d  = 8'd0;
          end else begin
            if (restart) begin
              slot_d = 8'd0;
            end else if (!gap_q) begin
              slot_d = slot_q + 8'd1;
            end
            take  = line_ready;
            gap_d = !line_ready;
          end
        end
        STAGE_BUBBLE1: begin
          stage_d = STAGE_PASS2;
          slot_d  = 8'd0;
        end
        STAGE_PASS2,
        STAGE_PASS3,
        STAGE_PASS4: begin
          if (slot_q[5:0] == 6'd63) begin
            stage_d = stage_q + 3'd1;
            slot_d  = 8'd0;
          end else begin
            slot_d = slot_q + 8'd1;
          end
        end
        STAGE_PASS5: begin
          if (slot_q[4:0] == 5'd31) begin
            stage_d = STAGE_BUBBLE5;
            slot_d  = 8'd0;
          end else begin
            slot_d = slot_q + 8'd1;
          end
        end
        STAGE_BUBBLE5: begin
          if (slot_q[1:0] == 2'd2) begin
            stage_d = STAGE_PASS6;
            slot_d  = 8'd0;
          end else begin
            slot_d = slot_q + 8'd1;
          end
        end
        default: begin
          if (slot_q[5:0] == 6'd63) begin
            stage_d = STAGE_PASS1;
            slot_d  = 8'd0;
            take    = line_ready;
            gap_d   = !line_ready;
          end else begin
            slot_d = slot_q + 8'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      phase_q <= 2'd0;
      stage_q <= STAGE_PASS1;
      slot_q  <= 8'd0;
      frame_q <= 3'd1;
      gap_q   <= 1'b1;
    end else begin
      phase_q <= phase_q + 2'd1;
      if (phase_q == 2'd2) begin
        stage_q <= stage_d;
        slot_q  <= slot_d;
        frame_q <= frame_d;
        gap_q   <= gap_d;
      end
    end
  end

  assign line_take = decide && take && engine_run && !rst;
  assign kill      = decide && (stage_q == STAGE_PASS1) && !line_last && restart;

  // ==========================================================================
  // Abort, sleep and idle
  // ==========================================================================
  // The abort is looked at one cycle late, so that a line taken in the cycle
  // of the pulse already counts as part of the tile in pass 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      abort_seen_q    <= 1'b0;
      abort_pending_q <= 1'b0;
      sleep_q         <= 1'b1;
      engine_idle     <= 1'b1;
    end else begin
      abort_seen_q <= tile_abort;
      if (abort_seen_q && lines_open) begin
        abort_pending_q <= 1'b1;
      end else if (decide && (stage_q == STAGE_PASS1) && engine_run) begin
        abort_pending_q <= 1'b0;
      end
      if (sleep_q) begin
        sleep_q <= !line_ready;
      end else begin
        sleep_q <= !tile_active && !engine_busy && !line_ready;
      end
      engine_idle <= !tile_active && !engine_busy;
    end
  end

  assign engine_run = out_room && !sleep_q;

  // ==========================================================================
  // Element tags
  // ==========================================================================
  logic [2:0] in_pass;

  always_comb begin
    case (stage_q)
      STAGE_PASS1:   in_pass = gap_q ? 3'd0 : 3'd1;
      STAGE_PASS2:   in_pass = 3'd2;
      STAGE_PASS3:   in_pass = 3'd3;
      STAGE_PASS4:   in_pass = 3'd4;
      STAGE_PASS5:   in_pass = 3'd5;
      STAGE_PASS6:   in_pass = 3'd6;
      default:       in_pass = 3'd0;
    endcase
  end

  assign in_tag.valid = (in_pass != 3'd0);
  assign in_tag.mode  = stage_yz ? MODE_YZ : MODE_X;
  assign in_tag.pass  = in_pass;
  assign in_tag.index = {frame_q, phase_q + 2'd1};

  // ==========================================================================
  // Read requests
  // ==========================================================================
  // Loaded at the end of phase 3 with the frame after the cursor's, so the
  // request is presented in phase 0 of the frame before its words are used.
  logic            read_valid_q;
  logic            read_set_q;
  logic [2:0]      read_pass_q;
  logic [1:0][1:0] read_m_q;
  logic [1:0][3:0] read_y_q;
  logic [1:0][3:0] read_z_q;

  logic            next_valid;
  logic            next_set;
  logic [2:0]      next_pass;
  logic [1:0][1:0] next_m;
  logic [1:0][3:0] next_y;
  logic [1:0][3:0] next_z;

  always_comb begin
    next_valid = 1'b1;
    next_set   = 1'b0;
    next_pass  = stage_d;
    next_m[0]  = slot_d[5:4];
    next_m[1]  = slot_d[5:4];
    next_y[0]  = {1'b0, frame_d};
    next_y[1]  = {1'b1, frame_d};
    next_z[0]  = slot_d[3:0];
    next_z[1]  = slot_d[3:0];
    case (stage_d)
      STAGE_PASS2: begin
        next_set = 1'b0;
      end
      STAGE_PASS3,
      STAGE_PASS4: begin
        next_set  = (stage_d == STAGE_PASS3);
        next_y[0] = slot_d[3:0];
        next_y[1] = slot_d[3:0];
        next_z[0] = {1'b0, frame_d};
        next_z[1] = {1'b1, frame_d};
      end
      STAGE_PASS5: begin
        next_set  = 1'b1;
        next_m[0] = slot_d[1:0];
        next_m[1] = slot_d[1:0];
        next_z[0] = {1'b0, slot_d[4:2]} + 4'd4;
        next_z[1] = {1'b0, slot_d[4:2]} + 4'd4;
      end
      STAGE_PASS6: begin
        next_pass = 3'd6;
        next_m[0] = {frame_d[0], 1'b0};
        next_m[1] = {frame_d[0], 1'b1};
        next_y[0] = {1'b0, slot_d[2:0]} + 4'd4;
        next_y[1] = {1'b0, slot_d[2:0]} + 4'd4;
        next_z[0] = {1'b0, slot_d[5:3]} + 4'd4;
        next_z[1] = {1'b0, slot_d[5:3]} + 4'd4;
      end
      default: begin
        next_valid = 1'b0;
      end
    endcase
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else if (phase_q == 2'd3) begin
      read_valid_q <= next_valid;
    end else begin
      read_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      read_set_q  <= 1'b0;
      read_pass_q <= 3'd0;
      read_m_q    <= '0;
      read_y_q    <= '0;
      read_z_q    <= '0;
    end else if ((phase_q == 2'd3) && next_valid) begin
      read_set_q  <= next_set;
      read_pass_q <= next_pass;
      read_m_q    <= next_m;
      read_y_q    <= next_y;
      read_z_q    <= next_z;
    end
  end

  assign read_valid = read_valid_q;
  assign read_set   = read_set_q;
  assign read_m     = read_m_q;
  assign read_y     = read_y_q;
  assign read_z     = read_z_q;

  // ==========================================================================
  // Line, plane and tile exponents
  // ==========================================================================
  // Exponents are kept with a bias of 7, which maps -7..8 onto 0..15 and
  // leaves every alignment difference unchanged.
  logic [3:0]  line_biased;
  logic [3:0]  take_y;
  logic [3:0]  take_z;
  logic [3:0]  plane_max;
  logic [3:0]  plane_run_q;
  logic [3:0]  tile_run_q;
  logic [3:0]  plane_exp_q [16];
  logic [31:0] desc_q;
  logic        take_now;

  assign line_biased = line_exp + 4'd7;
  assign take_y      = slot_d[3:0];
  assign take_z      = slot_d[7:4];
  assign take_now    = decide && take;

  always_comb begin
    if ((take_y == 4'd0) || (line_biased > plane_run_q)) begin
      plane_max = line_biased;
    end else begin
      plane_max = plane_run_q;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      plane_run_q <= 4'd0;
      tile_run_q  <= 4'd0;
      desc_q      <= 32'd0;
    end else if (take_now) begin
      plane_run_q <= plane_max;
      if ((slot_d == 8'd0) || (line_biased > tile_run_q)) begin
        tile_run_q <= line_biased;
      end
      if (slot_d == 8'd0) begin
        desc_q <= line_desc;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (take_now && (take_y == 4'd15)) begin
      plane_exp_q[take_z] <= plane_max;
    end
  end

  assign kernel_top = desc_q[4];

  // Line exponent table
  // Two shift chains of 128 entries, one for y = 0..7 and one for y = 8..15.
  // Pass 1 shifts each line in at the tail in (z, y) order, and pass 2 reads
  // the heads and rotates once per frame in the same order, so no address
  // decoding is needed. After any 128 shifts the chain holds the last 128
  // lines written, which also covers a restarted pass 1. The shift enables
  // drive 512 hold multiplexers each, so they come straight from registers
  // and every shift happens one cycle after its cause (phase 3 for a take,
  // phase 1 for a rotation, after the head has been read in phase 0).
  logic [3:0] chain_low_q  [128];
  logic [3:0] chain_high_q [128];
  logic       rotate;
  logic       shift_low_q;
  logic       shift_high_q;
  logic       rotate_q;
  logic [3:0] chain_data_q;

  assign rotate = (phase_q == 2'd0) && read_valid_q && (read_pass_q == 3'd2);

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      shift_low_q  <= 1'b0;
      shift_high_q <= 1'b0;
      rotate_q     <= 1'b0;
    end else begin
      shift_low_q  <= (take_now && !take_y[3]) || rotate;
      shift_high_q <= (take_now && take_y[3]) || rotate;
      rotate_q     <= rotate;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (take_now) begin
      chain_data_q <= line_biased;
    end
  end

  // Each chain shifts on a gated clock of its own, which replaces 512 hold
  // multiplexers a chain.
  logic chain_low_clk;
  logic chain_high_clk;

  gce_clock_gate u_chain_low_gate (
    .clk         (engine_clk),
    .enable      (shift_low_q | rst),
    .test_enable (scan_en),
    .gated_clk   (chain_low_clk)
  );

  gce_clock_gate u_chain_high_gate (
    .clk         (engine_clk),
    .enable      (shift_high_q | rst),
    .test_enable (scan_en),
    .gated_clk   (chain_high_clk)
  );

  always_ff @(posedge chain_low_clk) begin
    for (int i = 0; i < 127; i++) begin
      chain_low_q[i] <= chain_low_q[i + 1];
    end
    chain_low_q[127] <= rotate_q ? chain_low_q[0] : chain_data_q;
  end

  always_ff @(posedge chain_high_clk) begin
    for (int i = 0; i < 127; i++) begin
      chain_high_q[i] <= chain_high_q[i + 1];
    end
    chain_high_q[127] <= rotate_q ? chain_high_q[0] : chain_data_q;
  end

  // ==========================================================================
  // Alignment shifts
  // ==========================================================================
  // Worked out in phase 0 with the read request and moved to E0's input at
  // the end of phase 2, when the previous frame's last element has entered.
  logic [3:0]      plane_low;
  logic [3:0]      plane_high;
  logic [1:0][3:0] align_d;
  logic [1:0][3:0] align_next_q;
  logic [1:0][3:0] in_align_q;

  assign plane_low  = plane_exp_q[read_z_q[0]];
  assign plane_high = plane_exp_q[{1'b1, read_z_q[1][2:0]}];

  always_comb begin
    align_d = '0;
    if (read_valid_q && (read_pass_q == 3'd2)) begin
      align_d[0] = plane_low - chain_low_q[0];
      align_d[1] = plane_low - chain_high_q[0];
    end else if (read_valid_q && (read_pass_q == 3'd3)) begin
      align_d[0] = tile_run_q - plane_low;
      align_d[1] = tile_run_q - plane_high;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      align_next_q <= '0;
      in_align_q   <= '0;
    end else begin
      if (phase_q == 2'd0) begin
        align_next_q <= align_d;
      end
      if (phase_q == 2'd2) begin
        in_align_q <= align_next_q;
      end
    end
  end

  assign in_align = in_align_q;

  // ==========================================================================
  // Write coordinates
  // ==========================================================================
  // The output side counts the slots of each pass as they leave W. A change
  // of pass restarts the count, and a kill restarts it for the next tile's
  // pass 1, which carries the same pass number.
  logic [7:0] out_block_q;
  logic [2:0] out_pass_q;
  logic [7:0] out_block;
  logic       out_slot_last;
  logic [2:0] out_r;
  logic       out_first;

  assign out_block     = (out_tag.pass == out_pass_q) ? out_block_q : 8'd0;
  assign out_slot_last = (out_tag.mode == MODE_YZ) ? (out_tag.index == 5'd31) : (out_tag.index[2:0] == 3'd7);
  assign out_r         = {out_tag.index[2], out_tag.index[3], out_tag.index[4]};
  assign out_first     = out_tag.valid && (out_tag.index == 5'd0) && (out_block == 8'd0);

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      out_block_q <= 8'd0;
      out_pass_q  <= 3'd0;
    end else if (kill) begin
      out_block_q <= 8'd0;
    end else if (out_tag.valid) begin
      out_pass_q <= out_tag.pass;
      if (out_slot_last) begin
        out_block_q <= out_block + 8'd1;
      end else begin
        out_block_q <= out_block;
      end
    end
  end

  always_comb begin
    write_set  = (out_tag.pass == 3'd2) || (out_tag.pass == 3'd4);
    write_m[0] = out_tag.index[2:1];
    write_m[1] = out_tag.index[2:1];
    write_y[0] = out_block[3:0];
    write_y[1] = out_block[3:0];
    write_z[0] = out_block[7:4];
    write_z[1] = out_block[7:4];
    case (out_tag.pass)
      3'd2: begin
        write_m[0] = out_block[5:4];
        write_m[1] = out_block[5:4];
        write_y[0] = {1'b0, out_r};
        write_y[1] = {1'b1, out_r};
        write_z[0] = out_block[3:0];
        write_z[1] = out_block[3:0];
      end
      3'd3,
      3'd4: begin
        write_m[0] = out_block[5:4];
        write_m[1] = out_block[5:4];
        write_z[0] = {1'b0, out_r};
        write_z[1] = {1'b1, out_r};
      end
      3'd5: begin
        write_m[0] = out_block[1:0];
        write_m[1] = out_block[1:0];
        write_y[0] = {1'b0, out_r};
        write_y[1] = {1'b1, out_r};
        write_z[0] = {1'b0, out_block[4:2]} + 4'd4;
        write_z[1] = {1'b0, out_block[4:2]} + 4'd4;
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Output exponent and descriptor
  // ==========================================================================
  // The sum is finished with s5 at the first pass 5 output, well before the
  // tile's first pass 6 output and long before the next tile's pass 5.
  logic [7:0]        kexp_int_q;
  logic [7:0]        kexp_top_q;
  logic              enable_q;
  logic signed [9:0] kexp_sel;
  logic signed [9:0] level;
  logic signed [9:0] exp_base_q;
  logic signed [6:0] shift_sum_q;
  logic signed [9:0] exp_sum;
  logic signed [7:0] out_exponent_q;
  logic [31:0]       out_desc_q;

  // KEXP is copied at the end of the first cycle in which the synchronized
  // ENABLE is high. ahb_hresetn clears KEXP at the fabric_clk edge that
  // clears CTRL.ENABLE, so the copy edge can meet a change of KEXP when
  // ENABLE is cut short. Tiles are accepted only from the fifth cycle of
  // ENABLE seen high without a break: the synchronizer's second stage high
  // in cycle c+4 means CTRL.ENABLE, and with it KEXP, was still standing
  // one core_clk cycle (the crossing's 909 ps bound) before the edge that
  // ends cycle c+2, a whole cycle after the copy edge. A tile is therefore
  // convolved with the KEXP written before ENABLE rose, or not taken.
  logic [2:0] enable_age_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q     <= 1'b0;
      enable_age_q <= 3'd0;
      kexp_int_q   <= 8'd0;
      kexp_top_q   <= 8'd0;
    end else begin
      enable_q <= enable;
      if (!enable) begin
        enable_age_q <= 3'd0;
      end else if (enable_age_q != 3'd4) begin
        enable_age_q <= enable_age_q + 3'd1;
      end
      if (enable && !enable_q) begin
        kexp_int_q <= kexp_int;
        kexp_top_q <= kexp_top;
      end
    end
  end

  assign tile_enable = enable & (enable_age_q == 3'd4);

  assign kexp_sel = desc_q[4] ? 10'(signed'(kexp_top_q)) : 10'(signed'(kexp_int_q));
  assign level    = desc_q[4] ? 10'sd0 : signed'({6'd0, desc_q[3:0]});
  assign exp_sum  = exp_base_q + 10'(shift_sum_q) + 10'(out_shift);

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      exp_base_q     <= 10'sd0;
      shift_sum_q    <= 7'sd0;
      out_exponent_q <= 8'sd0;
      out_desc_q     <= 32'd0;
    end else begin
      exp_base_q <= signed'({6'd0, tile_run_q}) - 10'sd19 + kexp_sel - level;
      if (out_first) begin
        case (out_tag.pass)
          3'd1: begin
            shift_sum_q <= 7'(out_shift);
          end
          3'd2,
          3'd3,
          3'd4: begin
            shift_sum_q <= shift_sum_q + 7'(out_shift);
          end
          3'd5: begin
            out_desc_q <= desc_q;
            if (exp_sum > 10'sd127) begin
              out_exponent_q <= 8'sd127;
            end else if (exp_sum < -10'sd128) begin
              out_exponent_q <= -8'sd128;
            end else begin
              out_exponent_q <= exp_sum[7:0];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign out_exponent = out_exponent_q;
  assign out_desc     = out_desc_q;

endmodule
