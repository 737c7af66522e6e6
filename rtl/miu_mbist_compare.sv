// ----------------------------------------------------------------------
// miu_mbist_compare.sv    Read data check against a March background
// ----------------------------------------------------------------------

module miu_mbist_compare #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0] data,
  input  logic             expected_even,
  input  logic             expected_odd,
  output logic             mismatch
);

  logic [WIDTH/2-1:0] even_bits;
  logic [WIDTH/2-1:0] odd_bits;
  logic               even_mismatch;
  logic               odd_mismatch;

  // Column split
  always_comb begin
    for (int column = 0; column < WIDTH / 2; column++) begin
      even_bits[column] = data[2*column];
      odd_bits[column]  = data[2*column+1];
    end
  end

  // The expected bits select between an AND and an OR tree at the end, so
  // they drive two gates here instead of the whole word.
  assign even_mismatch = expected_even ? !(&even_bits) : (|even_bits);
  assign odd_mismatch  = expected_odd  ? !(&odd_bits)  : (|odd_bits);
  assign mismatch      = even_mismatch || odd_mismatch;

endmodule
