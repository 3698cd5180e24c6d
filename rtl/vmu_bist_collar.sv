module vmu_bist_collar #(
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_en,
  input  logic                  bist_valid,
  input  logic                  bist_write,
  input  logic [8:0]            bist_addr,
  input  logic                  bist_value,
  input  logic [63:0]           rdata,
  output logic                  macro_en,
  output logic                  macro_men,
  output logic                  macro_wen,
  output logic [ADDR_WIDTH-1:0] macro_addr,
  output logic                  macro_value,
  output logic                  fail
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic in_depth;
  logic read_pending;
  logic read_check;
  logic expect_pending;
  logic expect_check;
  logic mismatch;

  assign in_depth = {1'b0, bist_addr} < 10'(DEPTH);

  // command at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_en <= 1'b0;
      macro_men <= 1'b0;
      macro_wen <= 1'b0;
    end else begin
      macro_en <= bist_en;
      macro_men <= bist_valid & in_depth;
      macro_wen <= bist_write;
    end
  end

  // no reset on address and data, as in the wrapper's functional command
  always_ff @(posedge clk) begin
    macro_addr <= bist_addr[ADDR_WIDTH-1:0];
    macro_value <= bist_value;
  end

  // read data reaches the wrapper's register two cycles after the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_check <= 1'b0;
      expect_pending <= 1'b0;
      expect_check <= 1'b0;
    end else begin
      read_pending <= macro_men & ~macro_wen;
      read_check <= read_pending;
      expect_pending <= macro_value;
      expect_check <= expect_pending;
    end
  end

  assign mismatch = |(rdata ^ {64{expect_check}});

  // sticky until the next pass raises bist_en
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_en & ~macro_en) begin
      fail <= 1'b0;
    end else if (read_check & mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
