module bpr_acc_col
  import bpr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  input  logic        rd_par,
  input  logic        y_valid,
  input  logic [47:0] y_bins,
  input  logic        acc_first,
  input  logic        acc_last,
  output logic        sum_valid,
  output logic [63:0] sum_bins
);

  // input boundary flops
  logic        rd_en_q;
  logic [7:0]  rd_addr_q;
  logic        rd_par_q;
  logic        y_valid_q;
  logic [47:0] y_bins_q;
  logic        acc_first_q;
  logic        acc_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
      rd_addr_q <= '0;
      rd_par_q <= 1'b0;
      y_valid_q <= 1'b0;
      acc_first_q <= 1'b0;
      acc_last_q <= 1'b0;
    end else begin
      rd_en_q <= rd_en;
      rd_addr_q <= rd_addr;
      rd_par_q <= rd_par;
      y_valid_q <= y_valid;
      acc_first_q <= acc_first;
      acc_last_q <= acc_last;
    end
  end

  // the bins wait for the read data one cycle after they arrive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_bins_q <= '0;
    end else if (y_valid) begin
      y_bins_q <= y_bins;
    end
  end

  // bank access
  logic        write_valid;
  logic        write_par;
  logic [7:0]  write_addr;
  logic [63:0] write_data;
  logic        write_even;
  logic        write_odd;
  logic        read_even;
  logic        read_odd;
  logic        read_made;
  logic        even_enable;
  logic        odd_enable;
  logic [7:0]  even_addr;
  logic [7:0]  odd_addr;
  logic [63:0] even_dout;
  logic [63:0] odd_dout;

  assign write_even = write_valid & ~write_par;
  assign write_odd = write_valid & write_par;

  // a read that meets its bank's write is dropped, which only a marker error can cause
  assign read_even = rd_en_q & ~rd_par_q & ~write_even;
  assign read_odd = rd_en_q & rd_par_q & ~write_odd;
  assign read_made = read_even | read_odd;

  assign even_enable = read_even | write_even;
  assign odd_enable = read_odd | write_odd;
  assign even_addr = write_even ? write_addr : rd_addr_q;
  assign odd_addr = write_odd ? write_addr : rd_addr_q;

  bpr_sram_256x64 u_acc_even (
    .clk(clk),
    .enable(even_enable),
    .write(write_even),
    .address(even_addr),
    .write_data(write_data),
    .read_data(even_dout)
  );

  bpr_sram_256x64 u_acc_odd (
    .clk(clk),
    .enable(odd_enable),
    .write(write_odd),
    .address(odd_addr),
    .write_data(write_data),
    .read_data(odd_dout)
  );

  // read stage
  logic       read_made_1;
  logic       read_par_1;
  logic [7:0] read_addr_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_made_1 <= 1'b0;
      read_par_1 <= 1'b0;
      read_addr_1 <= '0;
    end else begin
      read_made_1 <= read_made;
      read_par_1 <= rd_par_q;
      read_addr_1 <= rd_addr_q;
    end
  end

  // read data at the pins
  logic [63:0] even_word;
  logic [63:0] odd_word;
  logic        add_valid;
  logic        add_alone;
  logic        add_last;
  logic        add_par;
  logic [7:0]  add_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_word <= '0;
      odd_word <= '0;
      add_valid <= 1'b0;
      add_alone <= 1'b0;
      add_last <= 1'b0;
      add_par <= 1'b0;
      add_addr <= '0;
    end else begin
      even_word <= even_dout;
      odd_word <= odd_dout;
      add_valid <= y_valid_q;
      add_alone <= acc_first_q | ~read_made_1;
      add_last <= acc_last_q;
      add_par <= read_par_1;
      add_addr <= read_addr_1;
    end
  end

  // add
  logic [63:0] old_word;
  logic [63:0] new_word;

  assign old_word = add_par ? odd_word : even_word;

  for (genvar i = 0; i < 4; i++) begin : g_bin
    logic signed [15:0] old_sum;
    logic signed [15:0] bin;

    assign old_sum = add_alone ? 16'sd0 : old_word[16*i +: 16];
    assign bin = 16'(signed'(y_bins_q[12*i +: 12]));
    assign new_word[16*i +: 16] = old_sum + bin;
  end

  // write stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_par <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write_valid <= add_valid;
      write_par <= add_par;
      write_addr <= add_addr;
      write_data <= new_word;
    end
  end

  // output boundary flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= add_valid & add_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_bins <= '0;
    end else if (add_valid & add_last) begin
      sum_bins <= new_word;
    end
  end

  assign scan_out = 1'b0;

endmodule
