module bpr_async_fifo
  import bpr_pkg::*;
(
  input  logic         clk_s,
  input  logic         rst_s_n,
  input  logic         rec_valid,
  input  logic [127:0] rec_data,
  output logic [15:0]  drop_count,
  output logic         ev_drop,

  input  logic         clk_c,
  input  logic         rst_c_n,
  input  logic         read_pop,
  output logic         read_valid,
  output logic [127:0] read_data
);

  localparam int DEPTH = 8;

  // beat 0 flags sit above charge[19:0] and peak_val[15:0]
  localparam int FLAGS_LSB = 64 + 20 + 16;
  localparam int DROP_BIT = FLAGS_LSB + FLAG_DROP;

  logic [127:0] storage [DEPTH];
  logic [3:0]   write_ptr;
  logic [3:0]   write_ptr_next;
  logic [3:0]   write_gray;
  logic [3:0]   write_gray_next;
  logic [3:0]   write_gray_after;
  logic [3:0]   read_gray_s;
  logic         full;
  logic         write_en;
  logic         drop;
  logic         drop_pending;
  logic [127:0] write_record;

  logic [3:0]   read_ptr;
  logic [3:0]   read_ptr_next;
  logic [3:0]   read_gray;
  logic [3:0]   write_gray_c;

  // write side
  assign write_en = rec_valid & ~full;
  assign drop = rec_valid & full;
  assign write_ptr_next = write_ptr + 4'd1;
  assign write_gray_next = write_ptr_next ^ (write_ptr_next >> 1);
  assign write_gray_after = write_en ? write_gray_next : write_gray;

  always_comb begin
    write_record = rec_data;
    write_record[DROP_BIT] = rec_data[DROP_BIT] | drop_pending;
  end

  always_ff @(posedge clk_s or negedge rst_s_n) begin
    if (!rst_s_n) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (write_en) begin
      write_ptr <= write_ptr_next;
      write_gray <= write_gray_next;
    end
  end

  // full is registered to keep the compare off the storage enables; a late read only makes it cautious
  always_ff @(posedge clk_s or negedge rst_s_n) begin
    if (!rst_s_n) begin
      full <= 1'b0;
    end else begin
      full <= write_gray_after == {~read_gray_s[3:2], read_gray_s[1:0]};
    end
  end

  always_ff @(posedge clk_s or negedge rst_s_n) begin
    if (!rst_s_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        storage[i] <= '0;
      end
    end else if (write_en) begin
      storage[write_ptr[2:0]] <= write_record;
    end
  end

  // drop accounting
  always_ff @(posedge clk_s or negedge rst_s_n) begin
    if (!rst_s_n) begin
      drop_pending <= 1'b0;
      drop_count <= '0;
      ev_drop <= 1'b0;
    end else begin
      drop_pending <= drop | (drop_pending & ~write_en);
      ev_drop <= drop;
      if (drop && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // pointer synchronizers
  for (genvar i = 0; i < 4; i++) begin : g_sync
    bpr_sync2 u_read_gray_sync (
      .clk(clk_s),
      .rst_n(rst_s_n),
      .d(read_gray[i]),
      .q(read_gray_s[i])
    );

    bpr_sync2 u_write_gray_sync (
      .clk(clk_c),
      .rst_n(rst_c_n),
      .d(write_gray[i]),
      .q(write_gray_c[i])
    );
  end

  // read side
  assign read_valid = read_gray != write_gray_c;
  assign read_ptr_next = read_ptr + 4'd1;

  // the entry is read across domains, still since its write was seen through the synchronizers
  assign read_data = storage[read_ptr[2:0]];

  always_ff @(posedge clk_c or negedge rst_c_n) begin
    if (!rst_c_n) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (read_pop) begin
      read_ptr <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

endmodule
