package soroti_model_pkg;

  // displacement registers, in the order of the register table
  localparam int REGISTER_WIDTH[8] = '{58, 48, 49, 57, 58, 48, 49, 57};
  localparam int REGISTER_FRACTION[8] = '{44, 44, 48, 56, 44, 44, 48, 56};
  localparam int PIXEL_FRACTION = 44;
  localparam int COLUMNS = 8192;

  // modulator timing in CLK cycles after s, the edge that first samples beam detect high
  localparam int PIXEL_CYCLES = 18;
  localparam int FIRST_DATA_OFFSET = -4;
  localparam int FIRST_RISE_OFFSET = 5;
  localparam int LINE_END_OFFSET = 14;
  localparam int LEAST_DELAY = 8;

  localparam int BEAM_FIFO_DEPTH_MIN = 32;
  localparam int TILE_FIFO_WORDS = 32;
  localparam int TILE_AFULL_WORDS = 20;
  localparam int IDCODE = 32'h150C2001;
  localparam int STATUS_BITS = 185;

  // register map
  localparam int TARGET_GLOBAL = 4;
  localparam int ADDRESS_CTRL = 8'h00;
  localparam int ADDRESS_COMMIT = 8'h01;
  localparam int ADDRESS_LINE_LAST = 8'h02;
  localparam int ADDRESS_FACETS = 8'h03;
  localparam int ADDRESS_BD_HOLDOFF = 8'h04;
  localparam int ADDRESS_FACET_DELAY = 8'h08;
  localparam int ADDRESS_DISPLACEMENT = 8'h10;
  localparam int ADDRESS_IRQ_ENABLE = 8'h00;
  localparam int ADDRESS_IRQ_STATUS = 8'h01;

  localparam int IRQ_UNDERRUN = 0;
  localparam int IRQ_FILL_DROPPED = 1;
  localparam int IRQ_PARSE_ERROR = 2;
  localparam int IRQ_TILE_OVERFLOW = 3;
  localparam int IRQ_BIST_DONE = 4;
  localparam int IRQ_ENABLE_REFUSED = 5;

  typedef logic [15:0] word_t;

  // staged values of one station
  class station_setup;
    longint displacement[16];
    int line_last;
    int facets;
    int holdoff;
    int facet_delay[8];
    byte unsigned screen[256][3];
    int epoch;

    function new();
      foreach (displacement[j])
        displacement[j] = 0;
      line_last = 0;
      facets = 0;
      holdoff = 0;
      foreach (facet_delay[f])
        facet_delay[f] = 8;
      foreach (screen[p, t])
        screen[p][t] = 8'hff;
      epoch = 0;
    endfunction

    function station_setup copy();
      copy = new();
      copy.displacement = displacement;
      copy.line_last = line_last;
      copy.facets = facets;
      copy.holdoff = holdoff;
      copy.facet_delay = facet_delay;
      copy.screen = screen;
      copy.epoch = epoch;
    endfunction

    function int delay(int facet);
      return facet_delay[facet] < LEAST_DELAY ? LEAST_DELAY : facet_delay[facet];
    endfunction
  endclass

  // sign-extend the low width bits
  function automatic longint wrap(longint value, int width);
    return (value <<< (64 - width)) >>> (64 - width);
  endfunction

  function automatic longint to_fixed(real value, int fraction);
    return longint'(value * (2.0 ** fraction));
  endfunction

  function automatic real to_real(longint value, int fraction);
    return real'(value) * (2.0 ** (-fraction));
  endfunction

  // starting value of register j (0 to 7) for a line, relative to the page start or commit
  function automatic longint line_start(longint registers[16], int j, int line);
    longint start;
    longint increment;
    start = wrap(registers[j], REGISTER_WIDTH[j]);
    increment = wrap(registers[j + 8], REGISTER_WIDTH[j]);
    return wrap(start + longint'(line) * increment, REGISTER_WIDTH[j]);
  endfunction

  // integer position of every pixel of one line along one axis (0 x, 1 y), 44 fraction bits
  class axis_trace;
    longint position[COLUMNS];

    function void run(longint registers[16], int axis, int line, int count);
      longint value;
      longint first;
      longint second;
      longint third;
      int base;
      base = 4 * axis;
      value = line_start(registers, base, line);
      first = line_start(registers, base + 1, line);
      second = line_start(registers, base + 2, line) >>> (REGISTER_FRACTION[base + 2] - PIXEL_FRACTION);
      third = line_start(registers, base + 3, line) >>> (REGISTER_FRACTION[base + 3] - PIXEL_FRACTION);
      for (int i = 0; i < count; i++) begin
        position[i] = value;
        value = value + first;
        first = first + second;
        second = second + third;
      end
    endfunction
  endclass

  // real-valued curve of the same registers, no rounding at the pixel rate
  function automatic real real_position(longint registers[16], int axis, int line, int pixel);
    real value;
    real first;
    real second;
    real third;
    real i;
    int base;
    base = 4 * axis;
    value = to_real(line_start(registers, base, line), REGISTER_FRACTION[base]);
    first = to_real(line_start(registers, base + 1, line), REGISTER_FRACTION[base + 1]);
    second = to_real(line_start(registers, base + 2, line), REGISTER_FRACTION[base + 2]);
    third = to_real(line_start(registers, base + 3, line), REGISTER_FRACTION[base + 3]);
    i = real'(pixel);
    return value + i * first + i * (i - 1.0) / 2.0 * second + i * (i - 1.0) * (i - 2.0) / 6.0 * third;
  endfunction

  // source pixel of the synthetic image that the tile store serves
  function automatic byte unsigned source_pixel(int station, int epoch, int row, int column);
    int unsigned h;
    h = row * 32'h9E3779B1 + column * 32'h85EBCA77 + station * 32'hC2B2AE3D + epoch * 32'h27D4EB2F + 32'h165667B1;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h[7:0];
  endfunction

  function automatic word_t fill_header(int station, int slot, int column_block);
    return {2'b01, 2'(station), 3'(slot), 7'(column_block), 2'b00};
  endfunction

  function automatic word_t fill_data(int station, int epoch, int row_pair, int column_block, int k);
    byte unsigned even;
    byte unsigned odd;
    even = source_pixel(station, epoch, 2 * row_pair, 64 * column_block + k);
    odd = source_pixel(station, epoch, 2 * row_pair + 1, 64 * column_block + k);
    return {odd, even};
  endfunction

  function automatic int interpolate(int a, int b, int c, int d, int fx, int fy);
    int top;
    int bottom;
    int v;
    top = a * (32 - fx) + b * fx;
    bottom = c * (32 - fx) + d * fx;
    v = top * (32 - fy) + bottom * fy;
    return (v + 512) / 1024;
  endfunction

  function automatic int halftone(int gray, byte unsigned thresholds[3]);
    int code;
    code = 0;
    foreach (thresholds[t])
      if (gray > int'(thresholds[t]))
        code++;
    return code;
  endfunction

  function automatic int screen_position(int line, int pixel);
    return 16 * (line % 16) + (pixel % 16);
  endfunction

  // expected codes of one output line; relative_line counts from the page start or commit
  class line_model;
    axis_trace x_trace = new();
    axis_trace y_trace = new();
    int gray[COLUMNS];
    int code[COLUMNS];
    int column[COLUMNS];
    int row[COLUMNS];

    function void run(int station, station_setup setup, int line, int relative_line);
      int count;
      count = setup.line_last + 1;
      x_trace.run(setup.displacement, 0, relative_line, count);
      y_trace.run(setup.displacement, 1, relative_line, count);
      for (int i = 0; i < count; i++) begin
        longint sx;
        longint sy;
        int c;
        int r;
        int fx;
        int fy;
        byte unsigned thresholds[3];
        sx = x_trace.position[i] >>> (PIXEL_FRACTION - 5);
        sy = y_trace.position[i] >>> (PIXEL_FRACTION - 5);
        c = int'((sx >>> 5) & (COLUMNS - 1));
        r = int'((sy >>> 5) & (COLUMNS - 1));
        fx = int'(sx & 31);
        fy = int'(sy & 31);
        column[i] = c;
        row[i] = r;
        gray[i] = interpolate(source_pixel(station, setup.epoch, r, c),
                              source_pixel(station, setup.epoch, r, c + 1),
                              source_pixel(station, setup.epoch, r + 1, c),
                              source_pixel(station, setup.epoch, r + 1, c + 1), fx, fy);
        thresholds = setup.screen[screen_position(line, i)];
        code[i] = halftone(gray[i], thresholds);
      end
    endfunction
  endclass

  // displacement registers from a real-valued surface
  // x(i, L) = sum over k of (a[k] + L b[k]) i^k, i the pixel and L the output line
  class surface;
    real x_start[4];
    real x_line[4];
    real y_start[4];
    real y_line[4];

    function new();
      foreach (x_start[k]) begin
        x_start[k] = 0.0;
        x_line[k] = 0.0;
        y_start[k] = 0.0;
        y_line[k] = 0.0;
      end
    endfunction

    function real value(int axis, int line, real pixel);
      real result;
      result = 0.0;
      for (int k = 3; k >= 0; k--)
        result = result * pixel + (axis == 0 ? x_start[k] + line * x_line[k] : y_start[k] + line * y_line[k]);
      return result;
    endfunction

    // forward differences of a cubic at pixel 0
    static function void differences(real a[4], output real d[4]);
      d[0] = a[0];
      d[1] = a[1] + a[2] + a[3];
      d[2] = 2.0 * a[2] + 6.0 * a[3];
      d[3] = 6.0 * a[3];
    endfunction

    // increment_fraction below the register's own fraction rounds the per-line increments coarser
    function void registers(output longint result[16], input int increment_fraction = 0);
      real d[4];
      for (int axis = 0; axis < 2; axis++) begin
        differences(axis == 0 ? x_start : y_start, d);
        for (int k = 0; k < 4; k++)
          result[4 * axis + k] = to_fixed(d[k], REGISTER_FRACTION[k]);
        differences(axis == 0 ? x_line : y_line, d);
        for (int k = 0; k < 4; k++) begin
          int fraction;
          fraction = increment_fraction > 0 && increment_fraction < REGISTER_FRACTION[k] ? increment_fraction : REGISTER_FRACTION[k];
          result[8 + 4 * axis + k] = to_fixed(d[k], fraction) <<< (REGISTER_FRACTION[k] - fraction);
        end
      end
    endfunction
  endclass

  // worst distance in pixels between the integer engine and the real surface over one line
  function automatic real surface_error(surface curve, longint registers[16], int line, int count, axis_trace trace);
    real worst;
    worst = 0.0;
    for (int axis = 0; axis < 2; axis++) begin
      trace.run(registers, axis, line, count);
      for (int i = 0; i < count; i++) begin
        real error;
        error = to_real(trace.position[i], PIXEL_FRACTION) - curve.value(axis, line, real'(i));
        if (error < 0.0)
          error = -error;
        if (error > worst)
          worst = error;
      end
    end
    return worst;
  endfunction

endpackage
