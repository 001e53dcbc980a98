// Angle constants of the lane CORDICs, in units of 2^-14 radian
package ldc_cordic_pkg;

  localparam int ANGLE_WIDTH = 17;

  localparam logic signed [ANGLE_WIDTH-1:0] HALF_PI = 17'sd25736;

  // round(atan(2^-i) * 2^14)
  function automatic logic signed [ANGLE_WIDTH-1:0] atan_step(input int i);
    case (i)
      0:       atan_step = 17'sd12868;
      1:       atan_step = 17'sd7596;
      2:       atan_step = 17'sd4014;
      3:       atan_step = 17'sd2037;
      4:       atan_step = 17'sd1023;
      5:       atan_step = 17'sd512;
      6:       atan_step = 17'sd256;
      7:       atan_step = 17'sd128;
      8:       atan_step = 17'sd64;
      9:       atan_step = 17'sd32;
      10:      atan_step = 17'sd16;
      11:      atan_step = 17'sd8;
      12:      atan_step = 17'sd4;
      default: atan_step = 17'sd2;
    endcase
  endfunction

endpackage
