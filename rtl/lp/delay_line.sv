// ---------------------------------------------------------------------------
// delay_line.sv   Per-path delay line on a two-port SRAM
// ---------------------------------------------------------------------------
module delay_line (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               partition_rst_n,
  input  logic               sample_valid,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  input  logic [7:0]         delay,
  input  logic               read_enable,
  output logic signed [15:0] delayed_i,
  output logic signed [15:0] delayed_q
);

  logic [7:0]  write_addr;
  logic [7:0]  written;
  logic        read_ok;
  logic        read_issue;
  logic [7:0]  read_addr;
  logic        read_ok_d;
  logic [31:0] read_data;

  // write pointer and fill count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      written    <= '0;
    end else if (sample_valid) begin
      write_addr <= write_addr + 8'd1;
      if (written != 8'hff) begin
        written <= written + 8'd1;
      end
    end
  end

  // read D + 1 samples back, and zero until that many are written
  assign read_ok   = written > delay;
  assign read_addr = write_addr + ~delay;

  // The read port runs only while the path is enabled, because the multiplier
  // takes a sample only then. The two samples after an enabling write that
  // are not read in time meet taps that stay zero for 150 cycles.
  assign read_issue = read_ok && read_enable;

  sram_2p_256x32 u_mem (
    .clk     (clk),
    .wr_en   (sample_valid),
    .wr_addr (write_addr),
    .wr_data ({sample_q, sample_i}),
    .rd_en   (read_issue),
    .rd_addr (read_addr),
    .rd_data (read_data)
  );

  // read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ok_d <= 1'b0;
      delayed_i <= '0;
      delayed_q <= '0;
    end else begin
      read_ok_d <= read_issue;
      if (read_ok_d) begin
        delayed_i <= read_data[15:0];
        delayed_q <= read_data[31:16];
      end else begin
        delayed_i <= '0;
        delayed_q <= '0;
      end
    end
  end

  // a delay of 255 would read the word being written
  delay_in_range : assert property (@(posedge clk) !rst_n || !partition_rst_n || delay != 8'hff);

endmodule
