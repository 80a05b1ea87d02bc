// ============================================================================
// montuno_gce.sv : grid convolution engine, top level
// ============================================================================
module montuno_gce #(
  parameter int LANES = 2
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        ahb_hresetn,

  // tile input stream
  input  logic        tile_valid,
  output logic        tile_ready,
  input  logic [47:0] tile_data,
  input  logic [31:0] tile_desc,
  input  logic        tile_last,

  // potential output stream
  output logic        pot_valid,
  input  logic        pot_ready,
  output logic [47:0] pot_data,
  output logic [31:0] pot_desc,
  output logic        pot_last,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // scan
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  import gce_pkg::*;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst;

  gce_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  // ==========================================================================
  // AHB slave and crossings
  // ==========================================================================
  logic         ctrl_enable;
  logic [7:0]   kexp_int;
  logic [7:0]   kexp_top;
  logic         load_launch;
  logic [136:0] load_payload;
  logic         load_idle;
  logic         load_valid;
  logic [136:0] load_data;
  logic         core_enable;
  logic         frame_error;
  logic         status_enabled_q;
  logic         status_idle_q;
  logic         status_reset_q;
  logic         status_error_q;

  gce_ahb_slave u_ahb (
    .hclk          (fabric_clk),
    .hresetn       (ahb_hresetn),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .hrdata        (ahb_hrdata),
    .ctrl_enable   (ctrl_enable),
    .kexp_int      (kexp_int),
    .kexp_top      (kexp_top),
    .load_launch   (load_launch),
    .load_payload  (load_payload),
    .load_idle     (load_idle),
    .core_enabled  (status_enabled_q),
    .core_idle     (status_idle_q),
    .core_reset    (status_reset_q),
    .frame_error   (status_error_q)
  );

  gce_cdc_handshake #(
    .WIDTH (137)
  ) u_load_crossing (
    .src_clk    (fabric_clk),
    .src_rst    (~ahb_hresetn),
    .src_launch (load_launch),
    .src_data   (load_payload),
    .src_idle   (load_idle),
    .dst_clk    (core_clk),
    .dst_rst    (core_rst),
    .dst_valid  (load_valid),
    .dst_data   (load_data)
  );

  gce_sync_2ff u_enable_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (ctrl_enable),
    .q   (core_enable)
  );

  // ==========================================================================
  // Engine clock
  // ==========================================================================
  logic engine_run;
  logic engine_clk;
  logic step;

  assign step = engine_run | core_rst;

  gce_clock_gate u_engine_gate (
    .clk         (core_clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // ==========================================================================
  // Tile input
  // ==========================================================================
  logic                  line_ready;
  logic [3:0]            line_exp;
  logic                  line_first;
  logic [31:0]           line_desc;
  logic                  tile_abort;
  logic                  line_take;
  logic [LANES-1:0][31:0] tile_point;
  logic                  tile_in_idle;
  logic                  tile_enable;

  gce_tile_in u_tile_in (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .enable      (tile_enable),
    .step        (step),
    .tile_valid  (tile_valid),
    .tile_ready  (tile_ready),
    .tile_data   (tile_data),
    .tile_desc   (tile_desc),
    .tile_last   (tile_last),
    .line_ready  (line_ready),
    .line_exp    (line_exp),
    .line_first  (line_first),
    .line_desc   (line_desc),
    .tile_abort  (tile_abort),
    .line_take   (line_take),
    .tile_point  (tile_point),
    .idle        (tile_in_idle),
    .frame_error (frame_error)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  gce_tag_t              in_tag;
  logic [LANES-1:0][3:0]  in_align;
  logic                  kill;
  logic                  read_valid;
  logic                  read_set;
  logic [1:0][1:0]       read_m;
  logic [1:0][3:0]       read_y;
  logic [1:0][3:0]       read_z;
  gce_tag_t              out_tag;
  logic signed [4:0]     out_shift;
  logic                  write_set;
  logic [1:0][1:0]       write_m;
  logic [1:0][3:0]       write_y;
  logic [1:0][3:0]       write_z;
  logic [31:0]           out_desc;
  logic signed [7:0]     out_exponent;
  logic                  out_room;
  logic                  kernel_top;
  logic                  engine_busy;
  logic                  engine_idle;
  logic                  pot_out_idle;

  gce_sequencer u_sequencer (
    .clk          (core_clk),
    .engine_clk   (engine_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .enable       (core_enable),
    .kexp_int     (kexp_int),
    .kexp_top     (kexp_top),
    .tile_enable  (tile_enable),
    .line_ready   (line_ready),
    .line_exp     (line_exp),
    .line_first   (line_first),
    .line_desc    (line_desc),
    .tile_abort   (tile_abort),
    .line_take    (line_take),
    .in_tag       (in_tag),
    .in_align     (in_align),
    .kill         (kill),
    .read_valid   (read_valid),
    .read_set     (read_set),
    .read_m       (read_m),
    .read_y       (read_y),
    .read_z       (read_z),
    .out_tag      (out_tag),
    .out_shift    (out_shift),
    .write_set    (write_set),
    .write_m      (write_m),
    .write_y      (write_y),
    .write_z      (write_z),
    .out_desc     (out_desc),
    .out_exponent (out_exponent),
    .out_room     (out_room),
    .kernel_top   (kernel_top),
    .engine_busy  (engine_busy),
    .engine_run   (engine_run),
    .engine_idle  (engine_idle)
  );

  // ==========================================================================
  // Transpose buffers
  // ==========================================================================
  logic [LANES-1:0][31:0] in_point;
  logic [LANES-1:0][31:0] out_point;

  gce_xbuf u_xbuf (
    .clk        (core_clk),
    .engine_clk (engine_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .read_valid (read_valid),
    .read_set   (read_set),
    .read_m     (read_m),
    .read_y     (read_y),
    .read_z     (read_z),
    .in_tag     (in_tag),
    .tile_point (tile_point),
    .in_point   (in_point),
    .out_tag    (out_tag),
    .out_point  (out_point),
    .write_set  (write_set),
    .write_m    (write_m),
    .write_y    (write_y),
    .write_z    (write_z)
  );

  // ==========================================================================
  // FFT engine and kernel store
  // ==========================================================================
  gce_tag_t         kernel_tag;
  logic [1:0][15:0] kernel_value;

  gce_fft_engine u_engine (
    .clk          (engine_clk),
    .rst          (core_rst),
    .in_tag       (in_tag),
    .in_point     (in_point),
    .in_align     (in_align),
    .kill         (kill),
    .kernel_tag   (kernel_tag),
    .kernel_value (kernel_value),
    .out_tag      (out_tag),
    .out_point    (out_point),
    .out_shift    (out_shift),
    .busy         (engine_busy)
  );

  gce_kernel_store u_kernel (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .step         (step),
    .kernel_tag   (kernel_tag),
    .kernel_top   (kernel_top),
    .kernel_value (kernel_value),
    .load_valid   (load_valid),
    .load_payload (load_data)
  );

  // ==========================================================================
  // Potential output
  // ==========================================================================
  gce_pot_out u_pot_out (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .step         (step),
    .out_tag      (out_tag),
    .out_point    (out_point),
    .out_shift    (out_shift),
    .out_desc     (out_desc),
    .out_exponent (out_exponent),
    .out_room     (out_room),
    .pot_valid    (pot_valid),
    .pot_ready    (pot_ready),
    .pot_data     (pot_data),
    .pot_desc     (pot_desc),
    .pot_last     (pot_last),
    .idle         (pot_out_idle)
  );

  // ==========================================================================
  // Status
  // ==========================================================================
  // Each status bit leaves the core from a register of its own, so the
  // synchronizers in the AHB slave never see a combinational glitch.
  always_ff @(posedge core_clk) begin
    status_reset_q <= core_rst;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      status_enabled_q <= 1'b0;
      status_idle_q    <= 1'b1;
      status_error_q   <= 1'b0;
    end else begin
      status_enabled_q <= core_enable;
      status_idle_q    <= engine_idle & tile_in_idle & pot_out_idle;
      status_error_q   <= frame_error;
    end
  end

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Chains are stitched after placement; the RTL holds the outputs low.
  assign scan_out = '0;

endmodule
