// Datapath reference arithmetic
package datapath_reference;

  // Divide by 2^shift, rounding ties away from zero
  function automatic longint round_away(input longint value, input int shift);
    longint half;
    half = longint'(1) << (shift - 1);
    if (value >= 0)
      return (value + half) >>> shift;
    return -((-value + half) >>> shift);
  endfunction

  // Clip to the 16-bit range
  function automatic logic [15:0] saturate(input longint value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  // Round v x 2^-30 to FP32, nearest even, found bit by bit
  function automatic logic [31:0] to_float(input longint value);
    longint magnitude;
    longint mantissa;
    longint remainder;
    longint half;
    int     top;
    int     shift;
    if (value == 0)
      return 32'd0;
    magnitude = (value < 0) ? -value : value;
    top = 0;
    while ((magnitude >> (top + 1)) != 0)
      top++;
    if (top <= 23) begin
      mantissa = magnitude << (23 - top);
    end else begin
      shift = top - 23;
      mantissa = magnitude >> shift;
      remainder = magnitude - (mantissa << shift);
      half = longint'(1) << (shift - 1);
      if (remainder > half || (remainder == half && mantissa[0]))
        mantissa++;
      if (mantissa == (longint'(1) << 24)) begin
        mantissa = mantissa >> 1;
        top++;
      end
    end
    return {value < 0 ? 1'b1 : 1'b0, 8'(top - 30 + 127), mantissa[22:0]};
  endfunction

endpackage
