// (64,57) extended Hamming decoder: corrects one error, flags two
module csp_secded_dec (
  input  logic [63:0] code,
  output logic [56:0] data,
  output logic        double_error
);

  logic [5:0]  syndrome;
  logic        parity;
  logic [63:0] flip;
  logic [63:0] corrected;

  always_comb begin
    for (int check = 0; check < 6; check++) begin
      logic bit_parity;
      bit_parity = 1'b0;
      for (int position = 1; position < 64; position++) begin
        if (((position >> check) & 1) == 1) begin
          bit_parity ^= code[position];
        end
      end
      syndrome[check] = bit_parity;
    end
  end

  assign parity = ^code;

  // A set parity means one error at the syndrome's position, 0 being c[0]
  always_comb begin
    for (int position = 0; position < 64; position++) begin
      flip[position] = parity && (syndrome == 6'(position));
    end
  end

  assign corrected = code ^ flip;

  always_comb begin
    int index;
    index = 0;
    data = '0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[index] = corrected[position];
        index++;
      end
    end
  end

  assign double_error = ~parity & (syndrome != 6'd0);

endmodule
