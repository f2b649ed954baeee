`timescale 1ns/1ps

package bfwc_tb_pkg;

  import bfwc_pkg::*;

  typedef logic [64:0] csi_beat_t;  // {last, data}
  typedef logic [144:0] weight_beat_t;  // {last, tag, data}

  // VERDICT
  // Every check ends the run at its first failure, so the verdict is the last line printed
  function automatic void fail(string message);
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // REPORT FIELDS
  function automatic logic [63:0] header_word(logic [15:0] marker, logic [14:0] tag, logic [4:0] layers,
                                              logic [1:0] layout, logic [2:0] beams, logic [22:0] reserved);
    return {marker, tag, layers, layout, beams, reserved};
  endfunction

  function automatic logic [31:0] beam_word(logic [5:0] m1, logic [3:0] m2, logic [2:0] amplitude0, logic [2:0] phase0,
                                            logic [2:0] amplitude1, logic [2:0] phase1, logic [9:0] reserved);
    return {m1, m2, amplitude0, phase0, amplitude1, phase1, reserved};
  endfunction

  // Ports per row and column of each layout code (0 = 8x2, 1 = 4x4, 2 = 16x1)
  function automatic int layout_n1(int layout);
    case (layout)
      0: return 8;
      1: return 4;
      default: return 16;
    endcase
  endfunction

  function automatic int layout_n2(int layout);
    case (layout)
      0: return 2;
      1: return 4;
      default: return 1;
    endcase
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that a seed gives the same stimulus in every simulator
  function automatic logic [31:0] next_random(logic [31:0] state);
    /*verilator no_inline_task*/
    logic [31:0] x;
    x = (state == 0) ? 32'h1234_5679 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] seed_state(int seed, int stream);
    /*verilator no_inline_task*/
    logic [31:0] x;
    x = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (stream + 1);
    repeat (4) x = next_random(x);
    return x;
  endfunction

  // REGISTER MAP
  localparam logic [31:0] CAPABILITY_VALUE = {BLOCK_ID, 8'h00, 8'(LANES)};
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_REJECTED = 1;
  localparam int STATUS_DROPPED = 2;
  localparam int STATUS_DISCARDED = 3;
  localparam int STATUS_FLOOR = 4;

  // Writable bits and reset value of a register; unlisted addresses have neither
  function automatic logic [31:0] writable_mask(logic [15:0] address);
    /*verilator no_inline_task*/
    case (address)
      ADDR_CONTROL: return 32'h0000_0001;
      ADDR_LOADING: return 32'h0000_7FFF;
      ADDR_PIVOT_FLOOR: return 32'h0000_00FF;
      default: return (address >= ADDR_VARIANCE && address < ADDR_VARIANCE + 8) ? 32'h0000_7FFF : 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [15:0] address);
    /*verilator no_inline_task*/
    case (address)
      ADDR_CAPABILITY: return CAPABILITY_VALUE;
      ADDR_LOADING: return {17'h0, LOADING_RESET};
      default: return 32'h0;
    endcase
  endfunction

  // REPORTS
  // Report kinds the bench makes itself; their outcome follows from the interface alone
  typedef enum int {
    GOOD, PIVOT, BAD_MARKER, SHORT, LONG, LAYERS_ZERO, LAYERS_HIGH, LAYOUT_BAD, BEAMS_LOW, BEAMS_HIGH,
    HEADER_RESERVED_SET, M1_RANGE, M2_RANGE, BEAM_RESERVED_SET
  } report_kind_t;

  // Interface checks of a whole report (header first, through the beat with csi_last)
  function automatic bit report_rejected(logic [63:0] beats [$]);
    logic [63:0] header;
    int layers;
    int layout;
    int beams;
    logic [31:0] beam;
    header = beats[0];
    layers = int'(header[32:28]);
    layout = int'(header[27:26]);
    beams = int'(header[25:23]);
    if (layers < 1 || layers > 16 || layout > 2 || beams < 2 || beams > 4 || header[22:0] != 0)
      return 1'b1;
    if (beats.size() != 1 + 2 * layers)
      return 1'b1;
    for (int layer = 0; layer < layers; layer++)
      for (int b = 0; b < beams; b++) begin
        beam = beats[1 + 2 * layer + b / 2][32 * (b % 2) +: 32];
        if (int'(beam[31:26]) >= 4 * layout_n1(layout) || int'(beam[25:22]) >= 4 * layout_n2(layout) || beam[9:0] != 0)
          return 1'b1;
      end
    return 1'b0;
  endfunction

  // Amplitude codes are zero, so H = 0 and W = 0. With LOADING above 0 and VARIANCE0 = 0 the precoder is then
  // 8K zero beats (A = delta I), and with LOADING = 0 the first pivot is 0 and the subband is discarded.
  class report_maker;
    logic [31:0] state;
    logic [63:0] beats [$];

    function new(int seed);
      state = seed_state(seed, 5);
    endfunction

    function int draw(int range);
      state = next_random(state);
      return int'(state % 32'(range));
    endfunction

    function logic [31:0] word();
      state = next_random(state);
      return state;
    endfunction

    function logic [31:0] good_beam(int layout);
      return beam_word(6'(draw(4 * layout_n1(layout))), 4'(draw(4 * layout_n2(layout))), 3'h0, 3'(draw(8)),
                       3'h0, 3'(draw(8)), 10'h0);
    endfunction

    function void make(report_kind_t kind, logic [14:0] tag, int layers, int layout, int beams, int fixed_length);
      logic [31:0] words [4];
      logic [15:0] marker;
      logic [22:0] reserved;
      int length;
      int spoilt;
      int field;
      beats.delete();
      marker = MARKER;
      reserved = '0;
      case (kind)
        BAD_MARKER: marker = MARKER ^ 16'(1 + draw(16'hFFFE));
        LAYERS_ZERO: layers = 0;
        LAYERS_HIGH: layers = 17 + draw(15);
        LAYOUT_BAD: layout = 3;
        BEAMS_LOW: beams = draw(2);
        BEAMS_HIGH: beams = 5 + draw(3);
        HEADER_RESERVED_SET: reserved = 23'(1) << draw(23);
        M1_RANGE: layout = draw(2);
        M2_RANGE: layout = 2 * draw(2);
        default: ;
      endcase
      beats.push_back(header_word(marker, tag, 5'(layers), 2'(layout), 3'(beams), reserved));

      // Layer beats: beams at and above L carry filler that the block must ignore
      for (int layer = 0; layer < layers && layer < 16; layer++) begin
        for (int b = 0; b < 4; b++)
          words[b] = (b < beams || layout > 2) ? good_beam(layout > 2 ? 0 : layout) : word();
        beats.push_back({words[1], words[0]});
        beats.push_back({words[3], words[2]});
      end
      if (kind == M1_RANGE || kind == M2_RANGE || kind == BEAM_RESERVED_SET) begin
        // Beams 0 and 1 of a layer are always below L
        spoilt = 1 + 2 * draw(layers);
        field = draw(2);
        words[0] = beats[spoilt][32 * field +: 32];
        case (kind)
          M1_RANGE: words[0][31:26] = 6'(4 * layout_n1(layout) + draw(64 - 4 * layout_n1(layout)));
          M2_RANGE: words[0][25:22] = 4'(4 * layout_n2(layout) + draw(16 - 4 * layout_n2(layout)));
          default: words[0][9:0] = 10'(1) << draw(10);
        endcase
        beats[spoilt][32 * field +: 32] = words[0];
      end

      // Length and framing
      case (kind)
        BAD_MARKER, LAYERS_ZERO, LAYERS_HIGH: length = 1 + draw(4);
        SHORT: length = 1 + draw(2 * layers);
        LONG: length = 2 + 2 * layers + draw(3);
        default: length = 1 + 2 * layers;
      endcase
      if (fixed_length > 0)
        length = fixed_length;
      while (beats.size() < length)
        beats.push_back({word(), word()});
      while (beats.size() > length)
        void'(beats.pop_back());

      // A parser that lost its place after a core reset must see no header in the rest of a report. Beams below L
      // have amplitude code 0 in that field, so only filler can match the marker.
      for (int i = 1; i < length; i++)
        if (beats[i][63:48] == MARKER)
          beats[i][63] = ~beats[i][63];
    endfunction
  endclass

endpackage
