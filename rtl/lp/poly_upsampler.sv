// ---------------------------------------------------------------------------
// poly_upsampler.sv   Shared x32 polyphase trajectory upsampler
// ---------------------------------------------------------------------------
module poly_upsampler #(
  parameter int PATHS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               partition_rst_n,
  input  logic               scan_en,
  input  logic [PATHS-1:0]   enable,
  input  logic [PATHS-1:0]   restart,
  input  logic [PATHS-1:0]   point_room,
  input  logic [PATHS-1:0]   traj_write,
  input  logic [7:0]         traj_index,
  input  logic [31:0]        traj_data,
  input  logic               coef_write,
  input  logic [7:0]         coef_index,
  input  logic [15:0]        coef_data,
  output logic [3:0]         slot,
  output logic [3:0]         phase,
  output logic [PATHS-1:0]   point_valid,
  output logic signed [15:0] point_i,
  output logic signed [15:0] point_q
);

  // ==========================================================================
  // Slot sequencer: slots 0-7 serve path 0, slots 8-15 path 1
  // ==========================================================================

  logic [1:0] path_enable;
  logic [2:0] tap_slot;
  logic       half;
  logic       next_half;
  logic       decide;

  // an absent path reads as disabled, so the frame keeps two halves
  assign path_enable = 2'(enable);
  assign tap_slot    = slot[2:0];
  assign half        = slot[3];
  assign next_half   = !slot[3];
  assign decide      = tap_slot == 3'd7;

  // the 16-slot frame and the trajectory macros hold two paths at most
  paths_supported : assert property (@(posedge clk) PATHS >= 1 && PATHS <= 2);

  // phase is slot mod 4, one-hot, for the interpolators' operand selects
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot  <= '0;
      phase <= 4'b0001;
    end else begin
      slot  <= slot + 4'd1;
      phase <= {phase[2:0], phase[3]};
    end
  end

  // ==========================================================================
  // Per-path trajectory window: held[p][j] = T[k + j] once returned = k + 8
  // ==========================================================================

  logic [12:0]         next_point [PATHS];
  logic [7:0]          issued     [PATHS];
  logic [7:0]          returned   [PATHS];
  logic [31:0]         held       [PATHS][8];
  logic [PATHS-1:0]    loaded;
  logic [PATHS-1:0]    window_ready;
  logic [PATHS-1:0]    want_read;
  logic [PATHS-1:0]    in_window;
  logic [PATHS-1:0]    refill_grant;
  logic [PATHS-1:0]    load_grant;
  logic [PATHS-1:0]    read_grant;
  logic [PATHS-1:0]    read_return;
  logic [7:0]          read_index;
  logic [32*PATHS-1:0] traj_read_data;

  // A refill shifts the held samples, so it is granted only in slots where the
  // path reads no operand and lands before the path's next decision slot.
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      window_ready[p] = loaded[p] && returned[p] == next_point[p][12:5] + 8'd8;
      want_read[p]    = enable[p] && issued[p] != next_point[p][12:5] + 8'd8;
      in_window[p]    = half != p[0] && tap_slot <= 3'd5;
      refill_grant[p] = !(|traj_write) && want_read[p] && loaded[p] && in_window[p];
    end
  end

  // loads after a restart take any free cycle, lowest path first
  always_comb begin
    load_grant = '0;
    if (!(|traj_write) && !(|refill_grant)) begin
      for (int p = PATHS - 1; p >= 0; p--) begin
        if (want_read[p] && !loaded[p]) begin
          load_grant = '0;
          load_grant[p] = 1'b1;
        end
      end
    end
  end

  assign read_grant = refill_grant | load_grant;

  always_comb begin
    read_index = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (read_grant[p]) begin
        read_index = issued[p];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_return <= '0;
    end else begin
      read_return <= read_grant;
    end
  end

  for (genvar p = 0; p < PATHS; p++) begin : g_path
    logic        take;
    logic        issued_clk;
    logic        returned_clk;
    logic        window_clk;
    logic [7:0]  issued_count;
    logic [7:0]  returned_count;
    logic        window_loaded;
    logic [31:0] window [8];

    // a return is dropped once the path is disabled
    assign take = read_return[p] && enable[p];

    assign issued[p]   = issued_count;
    assign returned[p] = returned_count;
    assign loaded[p]   = window_loaded;
    assign held[p]     = window;

    // read counters, each clocked only on a restart or its own count
    clock_gate u_gate_issued (
      .clk         (clk),
      .enable      (restart[p] || read_grant[p] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (issued_clk)
    );

    clock_gate u_gate_returned (
      .clk         (clk),
      .enable      (restart[p] || take || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (returned_clk)
    );

    always_ff @(posedge issued_clk or negedge rst_n) begin
      if (!rst_n) begin
        issued_count <= '0;
      end else if (restart[p]) begin
        issued_count <= '0;
      end else begin
        issued_count <= issued_count + 8'd1;
      end
    end

    always_ff @(posedge returned_clk or negedge rst_n) begin
      if (!rst_n) begin
        returned_count <= '0;
        window_loaded  <= 1'b0;
      end else if (restart[p]) begin
        returned_count <= '0;
        window_loaded  <= 1'b0;
      end else begin
        returned_count <= returned_count + 8'd1;
        if (returned_count == 8'd7) begin
          window_loaded <= 1'b1;
        end
      end
    end

    // sample window, shifted only as a read returns
    clock_gate u_gate_window (
      .clk         (clk),
      .enable      (take || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int j = 0; j < 8; j++) begin
          window[j] <= '0;
        end
      end else begin
        for (int j = 0; j < 7; j++) begin
          window[j] <= window[j + 1];
        end
        window[7] <= traj_read_data[32 * p +: 32];
      end
    end

    // every refill lands before the path's decision slot, so no read is lost or late
    refill_on_time : assert property (@(posedge clk)
      !rst_n || !partition_rst_n || !(decide && next_half == p[0] && enable[p] && loaded[p]) || window_ready[p]);
  end

  // ==========================================================================
  // Trajectory memory, writes ahead of reads, one 32-bit word per path
  // ==========================================================================

  logic                traj_en;
  logic [7:0]          traj_addr;
  logic [32*PATHS-1:0] traj_mask;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      traj_mask[32 * p +: 32] = {32{traj_write[p]}};
    end
  end

  assign traj_en   = |traj_write || |read_grant;
  assign traj_addr = |traj_write ? traj_index : read_index;

  if (PATHS == 1) begin : g_traj_32
    sram_1p_256x32 u_traj_mem (
      .clk     (clk),
      .en      (traj_en),
      .wr_en   (|traj_write),
      .addr    (traj_addr),
      .wr_data (traj_data),
      .wr_mask (traj_mask),
      .rd_data (traj_read_data)
    );
  end else begin : g_traj_64
    sram_1p_256x64 u_traj_mem (
      .clk     (clk),
      .en      (traj_en),
      .wr_en   (|traj_write),
      .addr    (traj_addr),
      .wr_data ({2{traj_data}}),
      .wr_mask (traj_mask),
      .rd_data (traj_read_data)
    );
  end

  // ==========================================================================
  // Point decision, one slot ahead of each half frame
  // ==========================================================================

  logic       mac_live;
  logic [4:0] mac_phase;
  logic       go;
  logic [4:0] go_phase;

  always_comb begin
    go       = 1'b0;
    go_phase = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (next_half == p[0]) begin
        go       = enable[p] && window_ready[p] && point_room[p];
        go_phase = next_point[p][4:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_live  <= 1'b0;
      mac_phase <= '0;
    end else if (decide) begin
      mac_live  <= go;
      mac_phase <= go_phase;
    end else if (!path_enable[half]) begin
      mac_live  <= 1'b0;
    end
  end

  for (genvar p = 0; p < PATHS; p++) begin : g_point
    logic        point_clk;
    logic [12:0] point_count;

    assign next_point[p] = point_count;

    clock_gate u_gate_point (
      .clk         (clk),
      .enable      (restart[p] || (decide && next_half == p[0] && go) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (point_clk)
    );

    always_ff @(posedge point_clk or negedge rst_n) begin
      if (!rst_n) begin
        point_count <= '0;
      end else if (restart[p]) begin
        point_count <= '0;
      end else begin
        point_count <= point_count + 13'd1;
      end
    end
  end

  // ==========================================================================
  // Coefficient memory
  // ==========================================================================

  logic        coef_read;
  logic [15:0] coef_read_data;

  assign coef_read = mac_live && path_enable[half];

  sram_1p_256x16 u_coef_mem (
    .clk     (clk),
    .en      (coef_write || coef_read),
    .wr_en   (coef_write),
    .addr    (coef_write ? coef_index : {mac_phase, tap_slot}),
    .wr_data (coef_data),
    .rd_data (coef_read_data)
  );

  coef_port_free : assert property (@(posedge clk) !rst_n || !partition_rst_n || !(coef_write && coef_read));

  // ==========================================================================
  // Shared complex MAC: operand, coefficient, product, accumulate, round
  // ==========================================================================

  logic [31:0] operand;

  always_comb begin
    operand = held[0][tap_slot];
    for (int p = 1; p < PATHS; p++) begin
      if (half == p[0]) begin
        operand = held[p][tap_slot];
      end
    end
  end

  logic               s1_valid;
  logic               s1_first;
  logic               s1_last;
  logic               s1_path;
  logic [31:0]        s1_operand;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid   <= 1'b0;
      s1_first   <= 1'b0;
      s1_last    <= 1'b0;
      s1_path    <= 1'b0;
      s1_operand <= '0;
    end else begin
      s1_valid   <= coef_read;
      s1_first   <= tap_slot == 3'd0;
      s1_last    <= tap_slot == 3'd7;
      s1_path    <= half;
      s1_operand <= operand;
    end
  end

  logic               s2_valid;
  logic               s2_first;
  logic               s2_last;
  logic               s2_path;
  logic signed [15:0] s2_coef;
  logic signed [15:0] s2_t_i;
  logic signed [15:0] s2_t_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_last  <= 1'b0;
      s2_path  <= 1'b0;
      s2_coef  <= '0;
      s2_t_i   <= '0;
      s2_t_q   <= '0;
    end else begin
      s2_valid <= s1_valid && path_enable[s1_path];
      s2_first <= s1_first;
      s2_last  <= s1_last;
      s2_path  <= s1_path;
      s2_coef  <= coef_read_data;
      s2_t_i   <= s1_operand[15:0];
      s2_t_q   <= s1_operand[31:16];
    end
  end

  logic               s3_valid;
  logic               s3_first;
  logic               s3_last;
  logic               s3_path;
  logic signed [31:0] s3_prod_i;
  logic signed [31:0] s3_prod_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid  <= 1'b0;
      s3_first  <= 1'b0;
      s3_last   <= 1'b0;
      s3_path   <= 1'b0;
      s3_prod_i <= '0;
      s3_prod_q <= '0;
    end else begin
      s3_valid  <= s2_valid && path_enable[s2_path];
      s3_first  <= s2_first;
      s3_last   <= s2_last;
      s3_path   <= s2_path;
      s3_prod_i <= s2_coef * s2_t_i;
      s3_prod_q <= s2_coef * s2_t_q;
    end
  end

  // the accumulator starts at the rounding half of the 14-bit shift
  logic signed [34:0] acc_base_i;
  logic signed [34:0] acc_base_q;
  logic               s4_valid;
  logic               s4_last;
  logic               s4_path;
  logic signed [34:0] s4_acc_i;
  logic signed [34:0] s4_acc_q;

  assign acc_base_i = s3_first ? 35'sd8192 : s4_acc_i;
  assign acc_base_q = s3_first ? 35'sd8192 : s4_acc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_last  <= 1'b0;
      s4_path  <= 1'b0;
      s4_acc_i <= '0;
      s4_acc_q <= '0;
    end else begin
      s4_valid <= s3_valid && path_enable[s3_path];
      s4_last  <= s3_last;
      s4_path  <= s3_path;
      if (s3_valid) begin
        s4_acc_i <= acc_base_i + 35'(s3_prod_i);
        s4_acc_q <= acc_base_q + 35'(s3_prod_q);
      end
    end
  end

  logic signed [20:0] round_i;
  logic signed [20:0] round_q;

  assign round_i = 21'(s4_acc_i >>> 14);
  assign round_q = 21'(s4_acc_q >>> 14);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= '0;
      point_i     <= '0;
      point_q     <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        point_valid[p] <= s4_valid && s4_last && s4_path == p[0] && enable[p];
      end
      if (round_i > 21'sd32767) begin
        point_i <= 16'sd32767;
      end else if (round_i < -21'sd32767) begin
        point_i <= -16'sd32767;
      end else begin
        point_i <= round_i[15:0];
      end
      if (round_q > 21'sd32767) begin
        point_q <= 16'sd32767;
      end else if (round_q < -21'sd32767) begin
        point_q <= -16'sd32767;
      end else begin
        point_q <= round_q[15:0];
      end
    end
  end

endmodule
