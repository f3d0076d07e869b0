// Hierarchical-Z reference model
`timescale 1ns/1ps

package hiz_ref_pkg;

  localparam int unsigned Z_FAR = 32'h00FF_FFFF;

  localparam int NEVER = 0;
  localparam int LESS = 1;
  localparam int EQUAL = 2;
  localparam int LEQUAL = 3;
  localparam int GREATER = 4;
  localparam int NOTEQUAL = 5;
  localparam int GEQUAL = 6;
  localparam int ALWAYS = 7;

  // Record fields
  function automatic logic [303:0] rec_edge(logic [303:0] rec, int number, int a, int b, int c);
    logic [31:0] a_bits = a;
    logic [31:0] b_bits = b;
    logic [31:0] c_bits = c;
    rec[60 * number +: 16] = a_bits[15:0];
    rec[60 * number + 16 +: 16] = b_bits[15:0];
    rec[60 * number + 32 +: 28] = c_bits[27:0];
    return rec;
  endfunction

  function automatic logic [303:0] rec_plane(logic [303:0] rec, int z_a, int z_b, int z_c);
    logic [31:0] a_bits = z_a;
    logic [31:0] b_bits = z_b;
    logic [31:0] c_bits = z_c;
    rec[197:180] = a_bits[17:0];
    rec[215:198] = b_bits[17:0];
    rec[245:216] = c_bits[29:0];
    return rec;
  endfunction

  function automatic logic [303:0] rec_box(logic [303:0] rec, int x_min, int x_max, int y_min, int y_max);
    logic [31:0] x0 = x_min;
    logic [31:0] x1 = x_max;
    logic [31:0] y0 = y_min;
    logic [31:0] y1 = y_max;
    rec[250:246] = x0[4:0];
    rec[255:251] = x1[4:0];
    rec[259:256] = y0[3:0];
    rec[263:260] = y1[3:0];
    return rec;
  endfunction

  function automatic logic [303:0] rec_state(logic [303:0] rec, int func, bit test, bit write, bit discard);
    logic [31:0] f = func;
    rec[266:264] = f[2:0];
    rec[267] = test;
    rec[268] = write;
    rec[269] = discard;
    return rec;
  endfunction

  // Every sample covered
  function automatic logic [303:0] rec_cover_all(logic [303:0] rec);
    for (int i = 0; i < 3; i++) rec = rec_edge(rec, i, 0, 0, 0);
    return rec;
  endfunction

  // No sample covered
  function automatic logic [303:0] rec_cover_none(logic [303:0] rec);
    rec = rec_cover_all(rec);
    return rec_edge(rec, 1, 0, 0, -1);
  endfunction

  // Full cover, flat depth, one cell
  function automatic logic [303:0] cell_record(int cx, int cy, int z, int func, bit test, bit write, bit discard);
    logic [303:0] rec = '0;
    rec = rec_cover_all(rec);
    rec = rec_plane(rec, 0, 0, z);
    rec = rec_box(rec, cx, cx, cy, cy);
    return rec_state(rec, func, test, write, discard);
  endfunction

  // Link words
  function automatic logic [319:0] bin_word(logic [303:0] rec, bit last, bit empty, int tag);
    logic [31:0] t = tag;
    return {t[13:0], empty, last, rec};
  endfunction

  function automatic logic [63:0] disp_word(int index, logic [31:0] mask, int tag, bit last, bit no_survivor);
    logic [31:0] i = index;
    logic [31:0] t = tag;
    return {8'h00, no_survivor, last, t[13:0], mask, i[7:0]};
  endfunction

  function automatic int sext(logic [31:0] value, int width);
    logic [31:0] shifted = value << (32 - width);
    return $signed(shifted) >>> (32 - width);
  endfunction

  // Clamped plane depth at a position in 1/16 pixel
  function automatic int unsigned plane_depth(logic [303:0] rec, int x, int y);
    int z = sext(32'(rec[197:180]), 18) * x + sext(32'(rec[215:198]), 18) * y + sext(32'(rec[245:216]), 30);
    return (z < 0) ? 0 : (z > int'(Z_FAR)) ? Z_FAR : int'(z);
  endfunction

  // Farthest sample depth of a cell, which a full-coverage write leaves as its bound
  function automatic int unsigned cell_depth_max(logic [303:0] rec, int cx, int cy);
    int sx[4] = '{6, 14, 2, 10};
    int sy[4] = '{2, 6, 10, 14};
    int unsigned top = 0;
    for (int s = 0; s < 64; s++) begin
      int unsigned depth = plane_depth(rec, 64 * cx + 16 * ((s / 4) % 4) + sx[s % 4], 64 * cy + 16 * (s / 16) + sy[s % 4]);
      if (depth > top) top = depth;
    end
    return top;
  endfunction

  // Covered samples of one cell
  function automatic logic [63:0] cell_coverage(logic [303:0] rec, int cx, int cy);
    int sx[4] = '{6, 14, 2, 10};
    int sy[4] = '{2, 6, 10, 14};
    logic [63:0] covered = '1;
    for (int s = 0; s < 64; s++) begin
      int x = 64 * cx + 16 * ((s / 4) % 4) + sx[s % 4];
      int y = 64 * cy + 16 * (s / 16) + sy[s % 4];
      for (int i = 0; i < 3; i++) begin
        int e = sext(32'(rec[60 * i +: 16]), 16) * x + sext(32'(rec[60 * i + 16 +: 16]), 16) * y +
                sext(32'(rec[60 * i + 32 +: 28]), 28);
        if (e < 0) covered[s] = 1'b0;
      end
    end
    return covered;
  endfunction

  function automatic int box_cells(logic [303:0] rec);
    int x_min = rec[250:246];
    int x_max = rec[255:251];
    int y_min = rec[259:256];
    int y_max = rec[263:260];
    if (x_min > x_max || y_min > y_max) return 0;
    return (x_max - x_min + 1) * (y_max - y_min + 1);
  endfunction

  function automatic string func_name(int func);
    case (func)
      NEVER: return "NEVER";
      LESS: return "LESS";
      EQUAL: return "EQUAL";
      LEQUAL: return "LEQUAL";
      GREATER: return "GREATER";
      NOTEQUAL: return "NOTEQUAL";
      GEQUAL: return "GEQUAL";
      default: return "ALWAYS";
    endcase
  endfunction

  // One closed bin and its expected results
  class hiz_bin;
    int number;
    int tag;
    int count;
    bit overflow;
    logic [31:0] mask[256];
    bit sent[256];
    longint tests;
    int tile_cells[8];
    int survivors;
    longint first_accept;
    longint last_accept;
    longint first_word;
    longint last_word;
    real first_word_ns;
    real last_word_ns;
    real first_accept_ns;
    real last_accept_ns;
    bit bypass_used;

    function new();
      tests = 0;
      survivors = 0;
      first_word = -1;
      last_word = -1;
      for (int i = 0; i < 256; i++) begin
        mask[i] = '0;
        sent[i] = 1'b0;
      end
      for (int t = 0; t < 8; t++) tile_cells[t] = 0;
    endfunction

    // Expected dispatch words with and without cull_bypass
    function void words(bit bypass, ref logic [63:0] list[$]);
      int last_index = -1;
      list.delete();
      if (count == 0) begin
        list.push_back(disp_word(0, '0, tag, 1'b1, 1'b1));
        return;
      end
      for (int i = 0; i < count; i++) if (bypass || mask[i] != 0) last_index = i;
      if (last_index < 0) begin
        list.push_back(disp_word(0, '0, tag, 1'b1, 1'b1));
        return;
      end
      for (int i = 0; i <= last_index; i++) begin
        if (bypass) list.push_back(disp_word(i, 32'hFFFF_FFFF, tag, i == last_index, 1'b0));
        else if (mask[i] != 0) list.push_back(disp_word(i, mask[i], tag, i == last_index, 1'b0));
      end
    endfunction
  endclass

  class hiz_model;
    int unsigned zmax[512];
    int sample_x[64];
    int sample_y[64];
    logic [303:0] records[$];
    int bins_closed;

    function new();
      int sx[4] = '{6, 14, 2, 10};
      int sy[4] = '{2, 6, 10, 14};
      for (int s = 0; s < 64; s++) begin
        sample_x[s] = 16 * ((s / 4) % 4) + sx[s % 4];
        sample_y[s] = 16 * ((s / 4) / 4) + sy[s % 4];
      end
      reset();
    endfunction

    function void reset();
      records.delete();
      bins_closed = 0;
      clear_store();
    endfunction

    function void clear_store();
      for (int c = 0; c < 512; c++) zmax[c] = Z_FAR;
    endfunction

    function int open_count();
      return records.size();
    endfunction

    // Test one record in every cell of its box and update the store
    function logic [31:0] test_record(logic [303:0] rec);
      int e_a[3];
      int e_b[3];
      int e_c[3];
      int offset[3][64];
      int z_offset[64];
      int z_a = sext(32'(rec[197:180]), 18);
      int z_b = sext(32'(rec[215:198]), 18);
      int z_c = sext(32'(rec[245:216]), 30);
      int x_min = rec[250:246];
      int x_max = rec[255:251];
      int y_min = rec[259:256];
      int y_max = rec[263:260];
      int func = rec[266:264];
      bit test = rec[267];
      bit write = rec[268];
      bit discard = rec[269];
      logic [31:0] result = '0;

      for (int i = 0; i < 3; i++) begin
        e_a[i] = sext(32'(rec[60 * i +: 16]), 16);
        e_b[i] = sext(32'(rec[60 * i + 16 +: 16]), 16);
        e_c[i] = sext(32'(rec[60 * i + 32 +: 28]), 28);
        for (int s = 0; s < 64; s++) offset[i][s] = e_a[i] * sample_x[s] + e_b[i] * sample_y[s];
      end
      for (int s = 0; s < 64; s++) z_offset[s] = z_a * sample_x[s] + z_b * sample_y[s];

      for (int cy = y_min; cy <= y_max; cy++) begin
        for (int cx = x_min; cx <= x_max; cx++) begin
          int base[3];
          int z_base = z_a * 64 * cx + z_b * 64 * cy + z_c;
          int covered = 0;
          int unsigned zmin = Z_FAR;
          int unsigned zsmax = 0;
          int cell_number = 32 * cy + cx;
          bit survive;
          for (int i = 0; i < 3; i++) base[i] = e_a[i] * 64 * cx + e_b[i] * 64 * cy + e_c[i];
          for (int s = 0; s < 64; s++) begin
            if (base[0] + offset[0][s] >= 0 && base[1] + offset[1][s] >= 0 && base[2] + offset[2][s] >= 0) begin
              int z = z_base + z_offset[s];
              int unsigned depth = (z < 0) ? 0 : (z > int'(Z_FAR)) ? Z_FAR : int'(z);
              covered++;
              if (depth < zmin) zmin = depth;
              if (depth > zsmax) zsmax = depth;
            end
          end
          if (covered == 0) continue;

          // Decide survival against the stored bound
          if (!test) survive = 1'b1;
          else if (func == LESS) survive = zmin < zmax[cell_number];
          else if (func == LEQUAL || func == EQUAL) survive = zmin <= zmax[cell_number];
          else survive = 1'b1;

          // Update the stored bound
          if (test && write) begin
            if (func == LESS || func == LEQUAL) begin
              if (covered == 64 && !discard && zsmax < zmax[cell_number]) zmax[cell_number] = zsmax;
            end else if (func == GREATER || func == GEQUAL || func == ALWAYS || func == NOTEQUAL) begin
              zmax[cell_number] = Z_FAR;
            end
          end

          if (survive) begin
            int tile = cx / 8 + 4 * (cy / 8);
            int quadrant = 2 * ((cy % 8) >= 4) + ((cx % 8) >= 4);
            result[4 * tile + quadrant] = 1'b1;
          end
        end
      end
      return result;
    endfunction

    // Take one accepted binner word; return the bin it closes, if any
    function hiz_bin accept(logic [319:0] word);
      bit last = word[304];
      bit empty = word[305];
      hiz_bin closed;
      if (!empty) records.push_back(word[303:0]);
      if (!(empty || last || records.size() == 256)) return null;

      closed = new();
      closed.number = bins_closed;
      closed.tag = word[319:306];
      closed.count = records.size();
      closed.overflow = !empty && !last;
      bins_closed++;
      clear_store();
      for (int i = 0; i < closed.count; i++) begin
        int x_min = records[i][250:246];
        int x_max = records[i][255:251];
        int y_min = records[i][259:256];
        int y_max = records[i][263:260];
        closed.mask[i] = test_record(records[i]);
        if (closed.mask[i] != 0) closed.survivors++;
        closed.tests += 64 * box_cells(records[i]);
        for (int cy = y_min; cy <= y_max; cy++)
          for (int cx = x_min; cx <= x_max; cx++) closed.tile_cells[cx / 8 + 4 * (cy / 8)]++;
      end
      records.delete();
      return closed;
    endfunction
  endclass

  // Small xorshift generator, so both simulators draw the same stimulus
  class hiz_rng;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0) state = 32'h1234_5678;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

endpackage
