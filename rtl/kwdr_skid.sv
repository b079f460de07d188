// Two-entry skid buffer in front of the output stream.
module kwdr_skid #(
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             empty
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             out_load;
  logic             spare_load;

  // The upstream stalls on in_ready, which is a register, so out_ready reaches only the two
  // entries below. An item is taken when in_valid and in_ready are both high.
  assign in_ready = ~spare_valid;
  assign empty = ~out_valid & ~spare_valid;

  assign out_load = spare_valid ? out_ready : in_valid & (out_ready | ~out_valid);
  assign spare_load = ~spare_valid & in_valid & out_valid & ~out_ready;

  // OUTPUT ENTRY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= spare_valid | in_valid | (out_valid & ~out_ready);
      if (out_load) begin
        out_data <= spare_valid ? spare_data : in_data;
      end
    end
  end

  // SPARE ENTRY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid ? ~out_ready : spare_load;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_data <= in_data;
    end
  end

endmodule
