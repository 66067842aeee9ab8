package ecte_model_pkg;

  typedef bit [255:0] word_t;
  typedef bit [1023:0] beat_t;

  localparam int RAILS = 8;
  localparam int DATA_RAILS = 6;
  localparam int ROWS = 32;
  localparam int FRAME_BEATS = 34;
  localparam int MESSAGE_BEATS = 48;
  localparam int PATTERNS = 64;
  localparam int BUF_SLOTS = 8;
  localparam int DECODE_COLUMNS = 32;

  // frame kinds on the receive side
  localparam int FRAME_GOOD = 0;
  localparam int FRAME_CRC = 1;
  localparam int FRAME_SHORT = 2;
  localparam int FRAME_BYTES = 3;
  localparam int FRAME_INDEX = 4;
  localparam int FRAME_CUT = 5;

  class ecte_gf;
    static bit [7:0] exp_table [512];
    static int log_table [256];
    static bit built = 0;

    static function void build();
      bit [7:0] value;
      value = 8'h01;
      for (int i = 0; i < 255; i++) begin
        exp_table[i] = value;
        exp_table[i + 255] = value;
        log_table[value] = i;
        value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
      end
      exp_table[510] = exp_table[0];
      exp_table[511] = exp_table[1];
      log_table[0] = 0;
      built = 1;
    endfunction

    static function bit [7:0] mul(bit [7:0] a, bit [7:0] b);
      if (a == 0 || b == 0)
        return 8'h00;
      return exp_table[log_table[a] + log_table[b]];
    endfunction

    // plain shift-and-add product, used to cross-check the tables
    static function bit [7:0] mul_slow(bit [7:0] a, bit [7:0] b);
      bit [7:0] product;
      bit [7:0] shifted;
      product = 8'h00;
      shifted = a;
      for (int i = 0; i < 8; i++) begin
        if (b[i])
          product ^= shifted;
        shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
      end
      return product;
    endfunction

    static function bit [7:0] power(int n);
      return exp_table[n % 255];
    endfunction

    static function bit [7:0] inverse(bit [7:0] a);
      return exp_table[(255 - log_table[a]) % 255];
    endfunction

    static function word_t scale(bit [7:0] c, word_t w);
      word_t result;
      for (int b = 0; b < 32; b++)
        result[8*b +: 8] = mul(c, w[8*b +: 8]);
      return result;
    endfunction
  endclass

  class ecte_crc;
    static bit [31:0] table_entry [256];
    static bit built = 0;

    static function void build();
      bit [31:0] value;
      for (int i = 0; i < 256; i++) begin
        value = i;
        for (int k = 0; k < 8; k++)
          value = value[0] ? ((value >> 1) ^ 32'hedb88320) : (value >> 1);
        table_entry[i] = value;
      end
      built = 1;
    endfunction

    static function bit [31:0] update(bit [31:0] crc, bit [7:0] data);
      return table_entry[(crc[7:0] ^ data)] ^ (crc >> 8);
    endfunction

    static function bit [31:0] over_words(ref word_t words [$], input int count);
      bit [31:0] crc;
      crc = 32'hffffffff;
      for (int w = 0; w < count; w++)
        for (int b = 0; b < 32; b++)
          crc = update(crc, words[w][8*b +: 8]);
      return ~crc;
    endfunction

    static function bit [31:0] over_string(string text);
      bit [31:0] crc;
      crc = 32'hffffffff;
      for (int i = 0; i < text.len(); i++)
        crc = update(crc, text[i]);
      return ~crc;
    endfunction
  endclass

  class ecte_code;
    // systematic generator, identity on rails 0-5, ones on rail 6 and powers of two on rail 7
    static function bit [7:0] generator(int rail, int column);
      if (rail < DATA_RAILS)
        return (rail == column) ? 8'h01 : 8'h00;
      if (rail == 6)
        return 8'h01;
      return ecte_gf::power(column);
    endfunction

    static function void parity(input word_t data [DATA_RAILS], output word_t p6, output word_t p7);
      p6 = '0;
      p7 = '0;
      for (int i = 0; i < DATA_RAILS; i++) begin
        p6 ^= data[i];
        p7 ^= ecte_gf::scale(ecte_gf::power(i), data[i]);
      end
    endfunction

    static function int pattern(int u1, int u2);
      return 8 * u1 + u2;
    endfunction

    // inverse of the 6x6 generator rows of the used rails, then rows u1 and u2 as lanes a and b
    static function bit [127:0] entry(int u1, int u2);
      int used [DATA_RAILS];
      bit [7:0] matrix [DATA_RAILS][2*DATA_RAILS];
      bit [7:0] factor;
      bit [7:0] swap;
      bit [127:0] result;
      int count;
      int pivot;

      count = 0;
      for (int r = 0; r < RAILS; r++)
        if (r != u1 && r != u2) begin
          used[count] = r;
          count++;
        end

      for (int k = 0; k < DATA_RAILS; k++)
        for (int c = 0; c < 2*DATA_RAILS; c++)
          matrix[k][c] = (c < DATA_RAILS) ? generator(used[k], c) : ((c - DATA_RAILS == k) ? 8'h01 : 8'h00);

      for (int c = 0; c < DATA_RAILS; c++) begin
        pivot = -1;
        for (int k = c; k < DATA_RAILS; k++)
          if (pivot < 0 && matrix[k][c] != 0)
            pivot = k;
        if (pivot < 0)
          $fatal(1, "singular generator submatrix for pattern %0d,%0d", u1, u2);
        for (int j = 0; j < 2*DATA_RAILS; j++) begin
          swap = matrix[c][j];
          matrix[c][j] = matrix[pivot][j];
          matrix[pivot][j] = swap;
        end
        factor = ecte_gf::inverse(matrix[c][c]);
        for (int j = 0; j < 2*DATA_RAILS; j++)
          matrix[c][j] = ecte_gf::mul(factor, matrix[c][j]);
        for (int k = 0; k < DATA_RAILS; k++)
          if (k != c && matrix[k][c] != 0) begin
            factor = matrix[k][c];
            for (int j = 0; j < 2*DATA_RAILS; j++)
              matrix[k][j] ^= ecte_gf::mul(factor, matrix[c][j]);
          end
      end

      // row u of the inverse rebuilds data rail u from the used rails in order
      result = '0;
      for (int k = 0; k < DATA_RAILS; k++) begin
        if (u1 < DATA_RAILS)
          result[16*used[k] +: 8] = matrix[u1][DATA_RAILS + k];
        if (u2 < DATA_RAILS)
          result[16*used[k] + 8 +: 8] = matrix[u2][DATA_RAILS + k];
      end
      return result;
    endfunction

    // rebuild the lanes of u1 and u2 from one row as the decode slices and spine do
    static function void apply(input bit [127:0] coefficients, input word_t row [RAILS], input int u1, input int u2,
                               output word_t lane_a, output word_t lane_b);
      lane_a = '0;
      lane_b = '0;
      for (int r = 0; r < RAILS; r++)
        if (r != u1 && r != u2) begin
          lane_a ^= ecte_gf::scale(coefficients[16*r +: 8], row[r]);
          lane_b ^= ecte_gf::scale(coefficients[16*r + 8 +: 8], row[r]);
        end
    endfunction
  endclass

  class ecte_message;
    bit [15:0] seq;
    bit [7:0] epoch;
    bit [63:0] desc;
    word_t word [RAILS][ROWS];
    bit [31:0] crc [RAILS];

    function new(bit [63:0] desc, bit [15:0] seq = 0, bit [7:0] epoch = 0);
      this.desc = desc;
      this.seq = seq;
      this.epoch = epoch;
      for (int t = 0; t < ROWS; t++)
        for (int r = 0; r < DATA_RAILS; r++)
          for (int k = 0; k < 8; k++)
            word[r][t][32*k +: 32] = $urandom();
      encode();
    endfunction

    function void encode();
      word_t data [DATA_RAILS];
      for (int t = 0; t < ROWS; t++) begin
        for (int r = 0; r < DATA_RAILS; r++)
          data[r] = word[r][t];
        ecte_code::parity(data, word[6][t], word[7][t]);
      end
      update_crc();
    endfunction

    function void set_header(bit [15:0] seq, bit [7:0] epoch);
      this.seq = seq;
      this.epoch = epoch;
      update_crc();
    endfunction

    function void update_crc();
      word_t words [$];
      for (int r = 0; r < RAILS; r++) begin
        words.delete();
        for (int k = 0; k < 33; k++)
          words.push_back(frame_beat(r, k));
        crc[r] = ecte_crc::over_words(words, 33);
      end
    endfunction

    function word_t header(int rail);
      word_t value;
      value = '0;
      value[15:0] = seq;
      value[23:16] = rail;
      value[31:24] = epoch;
      value[95:32] = desc;
      return value;
    endfunction

    function word_t frame_beat(int rail, int k);
      word_t value;
      if (k == 0)
        return header(rail);
      if (k <= ROWS)
        return word[rail][k-1];
      value = '0;
      value[31:0] = crc[rail];
      return value;
    endfunction

    // beat b holds message bytes 128b to 128b+127, four 32-byte data words in row order
    function beat_t dma_beat(int b);
      beat_t value;
      int flat;
      for (int j = 0; j < 4; j++) begin
        flat = 4*b + j;
        value[256*j +: 256] = word[flat % DATA_RAILS][flat / DATA_RAILS];
      end
      return value;
    endfunction

    function beat_t lost_beat(bit [7:0] arrived);
      beat_t value;
      value = '0;
      value[15:0] = seq;
      value[23:16] = arrived;
      value[31:24] = epoch;
      return value;
    endfunction
  endclass

  class ecte_frame;
    ecte_message message;
    int rail;
    int kind;
    int gap;
    word_t data [$];
    bit start [$];
    bit last [$];
    bit [5:0] bytes [$];
    // delivery bookkeeping, filled by the scoreboard
    int incarnation;
    int delivery;
    bit certain;
    bit counted;

    function new(ecte_message message, int rail, int kind = FRAME_GOOD, int gap = 0);
      word_t header_word;
      this.message = message;
      this.rail = rail;
      this.kind = kind;
      this.gap = gap;
      incarnation = 0;
      delivery = 0;
      certain = 0;
      counted = 0;
      if (message == null)
        return;
      for (int k = 0; k < FRAME_BEATS; k++) begin
        data.push_back(message.frame_beat(rail, k));
        start.push_back(k == 0);
        last.push_back(k == FRAME_BEATS - 1);
        bytes.push_back(k == FRAME_BEATS - 1 ? 6'd4 : 6'd32);
      end
      case (kind)
        FRAME_CRC: data[5][17] = ~data[5][17];
        FRAME_SHORT: begin
          while (data.size() > 21) begin
            void'(data.pop_back());
            void'(start.pop_back());
            void'(last.pop_back());
            void'(bytes.pop_back());
          end
          last[20] = 1'b1;
        end
        FRAME_BYTES: bytes[7] = 6'd31;
        FRAME_INDEX: begin
          header_word = data[0];
          header_word[23:16] = (rail + 1) % RAILS;
          data[0] = header_word;
          data[33] = '0;
          data[33][31:0] = ecte_crc::over_words(data, 33);
        end
        FRAME_CUT: begin
          while (data.size() > 10) begin
            void'(data.pop_back());
            void'(start.pop_back());
            void'(last.pop_back());
            void'(bytes.pop_back());
          end
        end
        default: ;
      endcase
    endfunction
  endclass

endpackage
