module vmu_sram_64x64 #(
  parameter bit MASKED = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic [5:0]  mem_addr,
  input  logic [63:0] mem_wdata,
  input  logic [63:0] mem_mask,
  output logic [63:0] mem_rdata,
  input  logic        bist_en,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic        bist_value,
  output logic        bist_fail
);

  logic        men;
  logic        wen;
  logic [5:0]  addr;
  logic [63:0] wdata;
  logic [63:0] mask;
  logic [63:0] dout;
  logic        memory_clk;
  logic        bist_macro_en;
  logic        bist_men;
  logic        bist_wen;
  logic [5:0]  bist_macro_addr;
  logic        bist_macro_value;

  // functional command at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men <= 1'b0;
      wen <= 1'b0;
    end else begin
      men <= mem_req;
      wen <= mem_write;
    end
  end

  // Address, data and mask have no reset. The chip reset is asserted without regard to clk, so it
  // can reach these pins as the macro samples them; it then clears at most men and wen, and the
  // operation is dropped or completed at the registered address.
  always_ff @(posedge clk) begin
    addr <= mem_addr;
    wdata <= mem_wdata;
  end

  // a memory written only in whole words keeps no mask register
  if (MASKED) begin : masked
    always_ff @(posedge clk) begin
      mask <= mem_mask;
    end
  end else begin : unmasked
    assign mask = '1;
  end

  // the macro is clocked only for an operation
  vmu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (men | bist_men),
    .test_enable (test_mode),
    .gclk        (memory_clk)
  );

  vmu_bist_collar #(
    .ADDR_WIDTH (6)
  ) u_bist_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_en     (bist_en),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .rdata       (mem_rdata),
    .macro_en    (bist_macro_en),
    .macro_men   (bist_men),
    .macro_wen   (bist_wen),
    .macro_addr  (bist_macro_addr),
    .macro_value (bist_macro_value),
    .fail        (bist_fail)
  );

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (memory_clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (~wen),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_BM        (mask),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BIST_CLK  (memory_clk),
    .A_BIST_EN   (bist_macro_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (~bist_wen),
    .A_BIST_ADDR (bist_macro_addr),
    .A_BIST_DIN  ({64{bist_macro_value}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // read data, straight from the pins in every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_rdata <= '0;
    end else begin
      mem_rdata <= dout;
    end
  end

endmodule
