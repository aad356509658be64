// Shot records for the testbench's streams
package herkimer_tb_pkg;
  import herkimer_pkg::*;
  import herkimer_model_pkg::*;

  class shot_source;
    herkimer_scoreboard board;
    int unsigned state;

    // Binary stage position, kept current by the stage driver
    int position;

    // Shot y relative to the column's position
    int y_low;
    int y_high;

    // Characters that CP shots may use
    int characters[$];
    int wide_characters[$];

    // Last shot sent to each column, to keep random shots from abutting
    column_record_t last_sent [COLUMNS];
    bit last_sent_valid [COLUMNS];

    function new(herkimer_scoreboard scoreboard, int unsigned seed);
      board = scoreboard;
      state = (seed == 0) ? 32'h1234_5678 : seed;
      position = 0;
      y_low = -200;
      y_high = 200;
      for (int c = 0; c < COLUMNS; c++) begin
        last_sent[c] = '0;
        last_sent_valid[c] = 1'b0;
      end
    endfunction

    // xorshift32
    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (32'(high - low) + 32'd1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function int column_y(int c);
      return (position + board.settings.col_offset[c] + range(y_low, y_high)) & POSITION_MASK;
    endfunction

    // Field span of column c that lies in no zone
    function int ordinary_low(int c);
      return (c == 0) ? 0 : board.settings.field_width - board.settings.pitch[c - 1];
    endfunction

    function int ordinary_high(int c);
      return (c == COLUMNS - 1) ? board.settings.field_width : board.settings.pitch[c];
    endfunction

    function int character_width(int index);
      return int'(board.table_entry[index][7:0]);
    endfunction

    function bit would_merge(int c, column_record_t record);
      column_record_t merged;
      return last_sent_valid[c] && merge_shots(last_sent[c], record, 255, 255, merged);
    endfunction

    function void remember(int c, column_record_t record);
      last_sent[c] = record;
      last_sent_valid[c] = 1'b1;
    endfunction

    // A shot of column c clear of both zones, so that it is not trimmed
    function logic [63:0] ordinary_shot(int c, int cp_percent = 0);
      logic [63:0] slot;
      column_record_t record;
      for (int attempt = 0; attempt < 16; attempt++) begin
        if (characters.size() > 0 && chance(cp_percent)) begin
          int index = characters[range(0, characters.size() - 1)];
          int width = character_width(index);
          return cp_input(c, range(ordinary_low(c), ordinary_high(c) - width), column_y(c), index, range(1, 255));
        end
        begin
          int w = range(1, 120);
          slot = vsb_input(c, range(ordinary_low(c), ordinary_high(c) - w), column_y(c), w, range(1, 120),
                           range(1, 255));
          record = trim_record(board.settings, slot, '0).record;
          if (!would_merge(c, record)) begin
            remember(c, record);
            return slot;
          end
        end
      end
      return slot;
    endfunction

    // A shot wholly inside the zone between columns c and c+1, tagged with either
    function logic [63:0] overlap_shot(int c, bit tag_upper, int cp_percent = 0, int dose = 0);
      int zone = board.settings.field_width - board.settings.pitch[c];
      int pitch = board.settings.pitch[c];
      int width;
      int x;
      int y = column_y(c);
      int y_upper = (y - board.settings.col_offset[c] + board.settings.col_offset[c + 1]) & POSITION_MASK;
      logic [63:0] slot;
      trim_result_t result;
      if (dose == 0) begin
        dose = range(1, 255);
      end
      for (int attempt = 0; attempt < 16; attempt++) begin
        if (characters.size() > 0 && chance(cp_percent)) begin
          int index = characters[range(0, characters.size() - 1)];
          width = character_width(index);
          if (width <= zone) begin
            x = range(pitch, board.settings.field_width - width);
            return tag_upper ? cp_input(c + 1, x - pitch, y_upper, index, dose) : cp_input(c, x, y, index, dose);
          end
        end
        width = range(1, (zone < 120) ? zone : 120);
        x = range(pitch, board.settings.field_width - width);
        slot = tag_upper ? vsb_input(c + 1, x - pitch, y_upper, width, range(1, 120), dose)
                         : vsb_input(c, x, y, width, range(1, 120), dose);
        result = trim_record(board.settings, slot, '0);
        if (!would_merge(c, result.record) && !would_merge(c + 1, result.upper)) begin
          remember(c, result.record);
          remember(c + 1, result.upper);
          return slot;
        end
      end
      return slot;
    endfunction

    // A CP shot across the stitch line of boundary b, tagged with the lower or the upper column
    function logic [63:0] crossing_cp(int b, bit upper, int index);
      int width = character_width(index);
      int x = range(board.settings.stitch_line(b) - width + 1, board.settings.pitch[b] - 1);
      if (upper) begin
        return cp_input(b + 1, x - board.settings.pitch[b], column_y(b + 1), index, range(1, 255));
      end
      return cp_input(b, x, column_y(b), index, range(1, 255));
    endfunction

    // Four different columns, at most one overlap shot, counted by its lower column
    function logic [255:0] contract_word(int overlap_percent, int cp_percent);
      int columns[LANES];
      logic [63:0] slots[LANES];
      for (int slot = 0; slot < LANES; slot++) begin
        bit fresh;
        do begin
          columns[slot] = range(0, COLUMNS - 1);
          fresh = 1'b1;
          for (int other = 0; other < slot; other++) begin
            if (columns[other] == columns[slot]) begin
              fresh = 1'b0;
            end
          end
        end while (!fresh);
      end
      for (int slot = 0; slot < LANES; slot++) begin
        bit upper_named = 1'b0;
        for (int other = 0; other < LANES; other++) begin
          if (columns[other] == columns[slot] + 1) begin
            upper_named = 1'b1;
          end
        end
        if (slot == 0 && columns[slot] < COLUMNS - 1 && !upper_named && chance(overlap_percent)) begin
          slots[slot] = overlap_shot(columns[slot], chance(50), cp_percent);
        end else begin
          slots[slot] = ordinary_shot(columns[slot], cp_percent);
        end
      end
      return {slots[3], slots[2], slots[1], slots[0]};
    endfunction

    // Word of the sustained stream: each column once in four words, an overlap shot in every other word.
    // The overlap shot's upper column is never named in the same word.
    function logic [255:0] workload_word(int index);
      int phase = index % 4;
      int columns[LANES];
      logic [63:0] slots[LANES];
      int overlap_slot = -1;
      for (int slot = 0; slot < LANES; slot++) begin
        columns[slot] = phase + 4 * slot;
      end
      for (int slot = LANES - 1; slot > 0; slot--) begin
        int other = range(0, slot);
        int column = columns[slot];
        columns[slot] = columns[other];
        columns[other] = column;
      end
      if (index % 2 == 0) begin
        do begin
          overlap_slot = range(0, LANES - 1);
        end while (columns[overlap_slot] == COLUMNS - 1);
      end
      for (int slot = 0; slot < LANES; slot++) begin
        slots[slot] = (slot == overlap_slot) ? overlap_shot(columns[slot], chance(50), 25)
                                             : ordinary_shot(columns[slot], 25);
      end
      return {slots[3], slots[2], slots[1], slots[0]};
    endfunction
  endclass

endpackage
