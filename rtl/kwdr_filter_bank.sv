// Tile bank with its address registers and the write crossbar's input register.
module kwdr_filter_bank
  import kwdr_filter_pkg::*;
#(
  parameter logic [2:0] INDEX = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  slot_t       read_slot,   // age BANK_READ
  input  slot_t       write_slot,  // age LANE_OUTPUT
  input  logic [26:0] write_data,  // {log luma, base}
  output logic [26:0] read_data
);

  logic        read_enable;
  logic [8:0]  read_address;
  logic        write_enable;
  logic [8:0]  write_address;
  logic [26:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] bank_word;        // bits [31:28] and [15] are written 0 and never read
  /* verilator lint_on UNUSEDSIGNAL */

  // Sample (r, c) is at address 8r + c div 8 of bank (r + c) mod 8. The lane that reaches this bank
  // follows from the bank index and the line position.
  function automatic logic [8:0] bank_address(logic [1:0] pass, logic [1:0] round, logic [5:0] position, logic upper);
    logic [5:0] line;
    line = slot_line(pass[0], position);
    if (pass[1]) begin
      return {line, round, upper};
    end
    return {round, upper, INDEX - line[2:0], line[5:3]};
  endfunction

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      read_enable  <= read_slot.valid & (read_slot.pass != 2'd0);
      write_enable <= write_slot.valid & (write_slot.pass != 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    read_address  <= bank_address(read_slot.pass, read_slot.round, read_slot.position, read_slot.upper);
    write_address <= bank_address(write_slot.pass, write_slot.round, write_slot.position, write_slot.upper);
    write_word    <= write_data;
  end

  // MACRO
  kwdr_sram_2p_512x32 u_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rd_en     (read_enable),
    .rd_addr   (read_address),
    .rdata     (bank_word),
    .wr_en     (write_enable),
    .wr_addr   (write_address),
    .wdata     ({4'b0000, write_word[26:15], 1'b0, write_word[14:0]})
  );

  assign read_data = {bank_word[27:16], bank_word[14:0]};

  // PORT CHECK
  // The macro has no conflict handling, so one address must never be read and written together.
  always @(posedge clk) begin
    if (read_enable && write_enable) begin
      assert (read_address != write_address);
    end
  end

endmodule
