// Pivot unit with its input stage, discard check and reciprocal square root.
module bfwc_pivot
  import bfwc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        diagonal,
  input  logic        use_lane,
  input  logic [6:0]  exponent,
  input  logic [15:0] value,
  input  logic [15:0] lane_value,
  output logic        r_valid,
  output logic [15:0] r_m,
  output logic [6:0]  r_e,
  output logic        discard,
  input  logic        floor_wr_en,
  input  logic [7:0]  floor_wr_data,
  output logic [7:0]  floor_value
);

  // FUNCTIONS
  function automatic logic [14:0] seed(input logic [7:0] index);
    case (index)
      8'd64: seed = 15'd32641;
      8'd65: seed = 15'd32391;
      8'd66: seed = 15'd32146;
      8'd67: seed = 15'd31907;
      8'd68: seed = 15'd31673;
      8'd69: seed = 15'd31445;
      8'd70: seed = 15'd31221;
      8'd71: seed = 15'd31002;
      8'd72: seed = 15'd30787;
      8'd73: seed = 15'd30577;
      8'd74: seed = 15'd30371;
      8'd75: seed = 15'd30169;
      8'd76: seed = 15'd29972;
      8'd77: seed = 15'd29778;
      8'd78: seed = 15'd29587;
      8'd79: seed = 15'd29401;
      8'd80: seed = 15'd29217;
      8'd81: seed = 15'd29038;
      8'd82: seed = 15'd28861;
      8'd83: seed = 15'd28688;
      8'd84: seed = 15'd28518;
      8'd85: seed = 15'd28350;
      8'd86: seed = 15'd28186;
      8'd87: seed = 15'd28024;
      8'd88: seed = 15'd27866;
      8'd89: seed = 15'd27709;
      8'd90: seed = 15'd27556;
      8'd91: seed = 15'd27405;
      8'd92: seed = 15'd27256;
      8'd93: seed = 15'd27110;
      8'd94: seed = 15'd26966;
      8'd95: seed = 15'd26825;
      8'd96: seed = 15'd26686;
      8'd97: seed = 15'd26548;
      8'd98: seed = 15'd26413;
      8'd99: seed = 15'd26280;
      8'd100: seed = 15'd26149;
      8'd101: seed = 15'd26020;
      8'd102: seed = 15'd25893;
      8'd103: seed = 15'd25767;
      8'd104: seed = 15'd25644;
      8'd105: seed = 15'd25522;
      8'd106: seed = 15'd25402;
      8'd107: seed = 15'd25283;
      8'd108: seed = 15'd25167;
      8'd109: seed = 15'd25051;
      8'd110: seed = 15'd24938;
      8'd111: seed = 15'd24826;
      8'd112: seed = 15'd24715;
      8'd113: seed = 15'd24606;
      8'd114: seed = 15'd24498;
      8'd115: seed = 15'd24392;
      8'd116: seed = 15'd24287;
      8'd117: seed = 15'd24184;
      8'd118: seed = 15'd24081;
      8'd119: seed = 15'd23980;
      8'd120: seed = 15'd23881;
      8'd121: seed = 15'd23782;
      8'd122: seed = 15'd23685;
      8'd123: seed = 15'd23589;
      8'd124: seed = 15'd23494;
      8'd125: seed = 15'd23400;
      8'd126: seed = 15'd23307;
      8'd127: seed = 15'd23216;
      8'd128: seed = 15'd23125;
      8'd129: seed = 15'd23036;
      8'd130: seed = 15'd22947;
      8'd131: seed = 15'd22860;
      8'd132: seed = 15'd22774;
      8'd133: seed = 15'd22688;
      8'd134: seed = 15'd22604;
      8'd135: seed = 15'd22520;
      8'd136: seed = 15'd22437;
      8'd137: seed = 15'd22356;
      8'd138: seed = 15'd22275;
      8'd139: seed = 15'd22195;
      8'd140: seed = 15'd22116;
      8'd141: seed = 15'd22037;
      8'd142: seed = 15'd21960;
      8'd143: seed = 15'd21883;
      8'd144: seed = 15'd21808;
      8'd145: seed = 15'd21732;
      8'd146: seed = 15'd21658;
      8'd147: seed = 15'd21585;
      8'd148: seed = 15'd21512;
      8'd149: seed = 15'd21440;
      8'd150: seed = 15'd21368;
      8'd151: seed = 15'd21298;
      8'd152: seed = 15'd21228;
      8'd153: seed = 15'd21159;
      8'd154: seed = 15'd21090;
      8'd155: seed = 15'd21022;
      8'd156: seed = 15'd20955;
      8'd157: seed = 15'd20888;
      8'd158: seed = 15'd20822;
      8'd159: seed = 15'd20757;
      8'd160: seed = 15'd20692;
      8'd161: seed = 15'd20628;
      8'd162: seed = 15'd20564;
      8'd163: seed = 15'd20501;
      8'd164: seed = 15'd20439;
      8'd165: seed = 15'd20377;
      8'd166: seed = 15'd20316;
      8'd167: seed = 15'd20255;
      8'd168: seed = 15'd20195;
      8'd169: seed = 15'd20135;
      8'd170: seed = 15'd20076;
      8'd171: seed = 15'd20017;
      8'd172: seed = 15'd19959;
      8'd173: seed = 15'd19902;
      8'd174: seed = 15'd19845;
      8'd175: seed = 15'd19788;
      8'd176: seed = 15'd19732;
      8'd177: seed = 15'd19676;
      8'd178: seed = 15'd19621;
      8'd179: seed = 15'd19566;
      8'd180: seed = 15'd19512;
      8'd181: seed = 15'd19458;
      8'd182: seed = 15'd19405;
      8'd183: seed = 15'd19352;
      8'd184: seed = 15'd19299;
      8'd185: seed = 15'd19247;
      8'd186: seed = 15'd19196;
      8'd187: seed = 15'd19144;
      8'd188: seed = 15'd19093;
      8'd189: seed = 15'd19043;
      8'd190: seed = 15'd18993;
      8'd191: seed = 15'd18943;
      8'd192: seed = 15'd18894;
      8'd193: seed = 15'd18845;
      8'd194: seed = 15'd18797;
      8'd195: seed = 15'd18749;
      8'd196: seed = 15'd18701;
      8'd197: seed = 15'd18653;
      8'd198: seed = 15'd18606;
      8'd199: seed = 15'd18560;
      8'd200: seed = 15'd18513;
      8'd201: seed = 15'd18467;
      8'd202: seed = 15'd18422;
      8'd203: seed = 15'd18376;
      8'd204: seed = 15'd18331;
      8'd205: seed = 15'd18287;
      8'd206: seed = 15'd18242;
      8'd207: seed = 15'd18198;
      8'd208: seed = 15'd18155;
      8'd209: seed = 15'd18111;
      8'd210: seed = 15'd18068;
      8'd211: seed = 15'd18025;
      8'd212: seed = 15'd17983;
      8'd213: seed = 15'd17941;
      8'd214: seed = 15'd17899;
      8'd215: seed = 15'd17857;
      8'd216: seed = 15'd17816;
      8'd217: seed = 15'd17775;
      8'd218: seed = 15'd17734;
      8'd219: seed = 15'd17694;
      8'd220: seed = 15'd17654;
      8'd221: seed = 15'd17614;
      8'd222: seed = 15'd17574;
      8'd223: seed = 15'd17535;
      8'd224: seed = 15'd17496;
      8'd225: seed = 15'd17457;
      8'd226: seed = 15'd17418;
      8'd227: seed = 15'd17380;
      8'd228: seed = 15'd17342;
      8'd229: seed = 15'd17304;
      8'd230: seed = 15'd17267;
      8'd231: seed = 15'd17229;
      8'd232: seed = 15'd17192;
      8'd233: seed = 15'd17155;
      8'd234: seed = 15'd17119;
      8'd235: seed = 15'd17082;
      8'd236: seed = 15'd17046;
      8'd237: seed = 15'd17010;
      8'd238: seed = 15'd16974;
      8'd239: seed = 15'd16939;
      8'd240: seed = 15'd16904;
      8'd241: seed = 15'd16869;
      8'd242: seed = 15'd16834;
      8'd243: seed = 15'd16799;
      8'd244: seed = 15'd16765;
      8'd245: seed = 15'd16731;
      8'd246: seed = 15'd16697;
      8'd247: seed = 15'd16663;
      8'd248: seed = 15'd16629;
      8'd249: seed = 15'd16596;
      8'd250: seed = 15'd16563;
      8'd251: seed = 15'd16530;
      8'd252: seed = 15'd16497;
      8'd253: seed = 15'd16465;
      8'd254: seed = 15'd16432;
      8'd255: seed = 15'd16400;
      default: seed = 15'd0;
    endcase
  endfunction

  function automatic logic [3:0] leading_one(input logic [14:0] x);
    leading_one = '0;
    for (int n = 0; n < 15; n++) begin
      if (x[n]) begin
        leading_one = 4'(n);
      end
    end
  endfunction

  // PIVOT FLOOR FIELD
  logic [7:0] floor_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      floor_q <= '0;
    end else if (floor_wr_en) begin
      floor_q <= floor_wr_data;
    end
  end

  assign floor_value = floor_q;

  // VALID PIPELINE
  logic [8:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:0], start};
    end
  end

  // FORWARD CAPTURE
  logic signed [15:0] forward_d;
  logic signed [6:0] forward_e;
  logic forward_diagonal;

  always_ff @(posedge clk) begin
    if (start) begin
      forward_d <= use_lane ? lane_value : value;
      forward_e <= exponent;
      forward_diagonal <= diagonal;
    end
  end

  // INPUT STAGE
  // Kept free of logic: the pivot floor of the next stepping is inserted here.
  logic signed [15:0] input_d;
  logic signed [6:0] input_e;
  logic input_diagonal;

  always_ff @(posedge clk) begin
    input_d <= forward_d;
    input_e <= forward_e;
    input_diagonal <= forward_diagonal;
  end

  // DISCARD CHECK
  logic nonpositive;
  logic [14:0] check_d;
  logic signed [6:0] check_e;
  logic check_zero;
  logic discard_q;

  assign nonpositive = input_d[15] | (input_d == 16'sd0);

  always_ff @(posedge clk) begin
    check_d <= input_d[14:0];
    check_e <= input_e;
    check_zero <= nonpositive;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_q <= 1'b0;
    end else begin
      discard_q <= valid[1] & input_diagonal & nonpositive;
    end
  end

  assign discard = discard_q;

  // NORMALIZE
  logic [3:0] msb;
  logic [3:0] norm_shift;
  logic [15:0] norm_x;
  logic signed [7:0] norm_e;
  logic norm_zero;

  assign msb = leading_one(check_d);
  assign norm_shift = 4'd14 - msb;

  always_ff @(posedge clk) begin
    norm_x <= {1'b0, check_d} << norm_shift;
    norm_e <= 8'(check_e) - 8'(norm_shift);
    norm_zero <= check_zero;
  end

  // SEED
  logic [15:0] seed_x;
  logic signed [7:0] seed_e;
  logic [14:0] seed_y;
  logic seed_zero;
  logic [15:0] even_x;

  assign even_x = norm_e[0] ? norm_x : {norm_x[14:0], 1'b0};

  always_ff @(posedge clk) begin
    seed_x <= even_x;
    seed_e <= norm_e[0] ? norm_e + 8'sd1 : norm_e;
    seed_y <= seed(even_x[15:8]);
    seed_zero <= norm_zero;
  end

  // SQUARE
  logic [15:0] square_x;
  logic signed [7:0] square_e;
  logic [14:0] square_y;
  logic [29:0] square;
  logic square_zero;

  always_ff @(posedge clk) begin
    square_x <= seed_x;
    square_e <= seed_e;
    square_y <= seed_y;
    square <= seed_y * seed_y;
    square_zero <= seed_zero;
  end

  // PRODUCT WITH THE INPUT
  logic [30:0] partial_high;
  logic [30:0] partial_low;
  logic signed [7:0] partial_e;
  logic [14:0] partial_y;
  logic partial_zero;

  always_ff @(posedge clk) begin
    partial_high <= square_x * square[29:15];
    partial_low <= square_x * square[14:0];
    partial_e <= square_e;
    partial_y <= square_y;
    partial_zero <= square_zero;
  end

  // NEWTON FACTOR
  logic [45:0] full_product;
  logic signed [18:0] factor;
  logic signed [7:0] factor_e;
  logic [14:0] factor_y;
  logic factor_zero;

  assign full_product = {partial_high, 15'b0} + 46'(partial_low);

  always_ff @(posedge clk) begin
    factor <= 19'sd196608 - 19'(full_product[45:28]);
    factor_e <= partial_e;
    factor_y <= partial_y;
    factor_zero <= partial_zero;
  end

  // NEWTON STEP AND OUTPUT
  logic signed [34:0] refined;
  logic signed [17:0] refined_y;
  logic signed [7:0] result_e;

  assign refined = signed'({20'b0, factor_y}) * 35'(factor);
  assign refined_y = 18'(refined >>> 17);
  assign result_e = 8'sd1 - (factor_e >>> 1);

  always_ff @(posedge clk) begin
    if (factor_zero) begin
      r_m <= 16'h0;
      r_e <= 7'h0;
    end else if (refined_y > 18'sd32767) begin
      r_m <= 16'h7fff;
      r_e <= 7'(result_e);
    end else begin
      r_m <= 16'(refined_y);
      r_e <= 7'(result_e);
    end
  end

  assign r_valid = valid[8];

endmodule
