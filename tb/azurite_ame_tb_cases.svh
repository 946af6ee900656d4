// Case files and their beat map

  logic [31:0] case_info [0:3];
  logic [127:0] desc_mem [0:MAX_CU-1];
  logic [127:0] ref_mem [0:MAX_REF-1];
  logic [63:0] orig_mem [0:MAX_ORIG-1];
  logic [127:0] result_mem [0:MAX_CU-1];
  logic [127:0] pred_mem [0:MAX_PRED-1];

  int case_cus = 0;
  string case_folder = "tests/cases";
  int cu_width [MAX_CU];
  int cu_height [MAX_CU];
  int ref_base [MAX_CU];
  int ref_count [MAX_CU];
  int orig_base [MAX_CU];
  int orig_count [MAX_CU];
  int pred_base [MAX_CU];
  int pred_count [MAX_CU];

  function automatic int size_of_code(input logic [1:0] code);
    return (code == 2'd0) ? 16 : (code == 2'd1) ? 32 : 64;
  endfunction

  function automatic int cu_passes(input int cu);
    return int'(result_mem[cu][125:123]);
  endfunction

  function automatic int cu_bound(input int cu);
    return cu_passes(cu) * (cu_width[cu] * cu_height[cu] / 2 + 256) + 6;
  endfunction

  // Load a case and derive each CU's share of the beat files
  task automatic load_case(input string name);
    string folder;
    int ref_total;
    int orig_total;
    int pred_total;
    folder = {case_folder, "/", name, "/"};
    $readmemh({folder, "info.hex"}, case_info);
    $readmemh({folder, "desc.hex"}, desc_mem);
    $readmemh({folder, "ref.hex"}, ref_mem);
    $readmemh({folder, "orig.hex"}, orig_mem);
    $readmemh({folder, "result.hex"}, result_mem);
    $readmemh({folder, "pred.hex"}, pred_mem);
    case_cus = int'(case_info[0]);
    if (case_cus < 1 || case_cus > MAX_CU) begin
      fail($sformatf("case %s holds %0d CUs", name, case_cus));
      case_cus = 0;
      return;
    end
    ref_total = 0;
    orig_total = 0;
    pred_total = 0;
    for (int cu = 0; cu < case_cus; cu++) begin
      cu_width[cu] = size_of_code(desc_mem[cu][1:0]);
      cu_height[cu] = size_of_code(desc_mem[cu][3:2]);
      ref_base[cu] = ref_total;
      ref_count[cu] = (cu_height[cu] + 64) * ((cu_width[cu] + 32 + 11) / 12);
      orig_base[cu] = orig_total;
      orig_count[cu] = cu_width[cu] * cu_height[cu] / 4;
      pred_base[cu] = pred_total;
      pred_count[cu] = cu_width[cu] * cu_height[cu] / 8;
      ref_total += ref_count[cu];
      orig_total += orig_count[cu];
      pred_total += pred_count[cu];
    end
    if (ref_total != int'(case_info[1]) || orig_total != int'(case_info[2]) || pred_total != int'(case_info[3]))
      fail($sformatf("case %s beat totals %0d %0d %0d disagree with info.hex", name, ref_total, orig_total, pred_total));
    if (ref_total > MAX_REF || orig_total > MAX_ORIG || pred_total > MAX_PRED)
      fail($sformatf("case %s is too large for the bench", name));
    $display("case %s loaded: %0d CUs, %0d reference, %0d original and %0d prediction beats",
             name, case_cus, ref_total, orig_total, pred_total);
    check_case_agreement();
    for (int cu = 0; cu < case_cus; cu++)
      $display("  CU %0d: %0dx%0d, %0d-parameter, %0d passes, bound %0d cycles",
               cu, cu_width[cu], cu_height[cu], desc_mem[cu][4] ? 6 : 4, cu_passes(cu), cu_bound(cu));
  endtask

  // Original sample behind a prediction sample
  function automatic int original_sample(input int cu, input int x, input int y);
    int index;
    index = y * cu_width[cu] + x;
    return int'(orig_mem[orig_base[cu] + index / 4][16 * (index % 4) +: 10]);
  endfunction

  // Sum |16 O - P| over one prediction beat
  function automatic int beat_cost(input int cu, input int beat, input logic [127:0] data);
    int block;
    int half;
    int blocks_per_row;
    int x;
    int y;
    int difference;
    int sum;
    block = beat / 2;
    half = beat % 2;
    blocks_per_row = cu_width[cu] / 4;
    sum = 0;
    for (int k = 0; k < 8; k++) begin
      x = 4 * (block % blocks_per_row) + k % 4;
      y = 4 * (block / blocks_per_row) + 2 * half + k / 4;
      difference = 16 * original_sample(cu, x, y) - int'(data[14 * k +: 14]);
      sum += (difference < 0) ? -difference : difference;
    end
    return sum;
  endfunction

  // Interpolation filter taps, one row of six a phase
  int filter_taps [16][6] = '{'{0, 0, 64, 0, 0, 0}, '{1, -3, 63, 4, -2, 1}, '{1, -5, 62, 8, -3, 1},
                              '{2, -8, 60, 13, -4, 1}, '{3, -10, 58, 17, -5, 1}, '{3, -11, 52, 26, -8, 2},
                              '{2, -9, 47, 31, -10, 3}, '{3, -11, 45, 34, -10, 3}, '{3, -11, 40, 40, -11, 3},
                              '{3, -10, 34, 45, -11, 3}, '{3, -10, 31, 47, -9, 2}, '{2, -8, 26, 52, -11, 3},
                              '{1, -5, 17, 58, -10, 3}, '{1, -4, 13, 60, -8, 2}, '{1, -3, 8, 62, -5, 1},
                              '{1, -2, 4, 63, -3, 1}};

  function automatic longint clamp16(input longint value);
    return (value < -32768) ? -32768 : (value > 32767) ? 32767 : value;
  endfunction

  // Round 1/128 pel to 1/16 pel, halves toward zero
  function automatic longint round_vector(input longint value);
    return (value + 64 - ((value >= 0) ? 1 : 0)) >>> 7;
  endfunction

  function automatic int clamp_range(input int value, input int low, input int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  // Motion vector of the point (xc, yc) for vectors v[0..5] = v0x, v0y, v1x, v1y, v2x, v2y
  function automatic void affine_vector(input int cu, input longint v [6], input int xc, input int yc,
                                        output longint mvx, output longint mvy);
    int log2w;
    int log2h;
    longint dhx;
    longint dhy;
    longint dvx;
    longint dvy;
    log2w = (cu_width[cu] == 16) ? 4 : (cu_width[cu] == 32) ? 5 : 6;
    log2h = (cu_height[cu] == 16) ? 4 : (cu_height[cu] == 32) ? 5 : 6;
    dhx = (v[2] - v[0]) * (64'sd1 << (7 - log2w));
    dhy = (v[3] - v[1]) * (64'sd1 << (7 - log2w));
    if (desc_mem[cu][4]) begin
      dvx = (v[4] - v[0]) * (64'sd1 << (7 - log2h));
      dvy = (v[5] - v[1]) * (64'sd1 << (7 - log2h));
    end else begin
      dvx = -dhy;
      dvy = dhx;
    end
    mvx = clamp16(round_vector(v[0] * 128 + dhx * xc + dvx * yc));
    mvy = clamp16(round_vector(v[1] * 128 + dhy * xc + dvy * yc));
  endfunction

  function automatic int window_sample(input int cu, input int row, input int column);
    int words;
    words = (cu_width[cu] + 32 + 11) / 12;
    return int'(ref_mem[ref_base[cu] + row * words + column / 12][10 * (column % 12) +: 10]);
  endfunction

  // Predict one beat of a CU from the vectors in its result
  function automatic logic [127:0] predict_beat(input int cu, input int beat);
    longint initial_v [6];
    longint final_v [6];
    longint mvx;
    longint mvy;
    longint ox;
    longint oy;
    int xs;
    int ys;
    int x0;
    int y0;
    int fx;
    int fy;
    int block;
    int row;
    int h [9][4];
    longint sum;
    logic [127:0] word;
    for (int i = 0; i < 6; i++) begin
      initial_v[i] = longint'($signed(desc_mem[cu][16 + 16 * i +: 16]));
      final_v[i] = longint'($signed(result_mem[cu][16 * i +: 16]));
    end
    affine_vector(cu, initial_v, cu_width[cu] / 2, cu_height[cu] / 2, mvx, mvy);
    ox = mvx >>> 4;
    oy = mvy >>> 4;
    block = beat / 2;
    xs = 4 * (block % (cu_width[cu] / 4));
    ys = 4 * (block / (cu_width[cu] / 4));
    affine_vector(cu, final_v, xs + 2, ys + 2, mvx, mvy);
    x0 = int'(xs + (mvx >>> 4) - ox + 16);
    y0 = int'(ys + (mvy >>> 4) - oy + 32);
    fx = int'(mvx & 15);
    fy = int'(mvy & 15);
    for (int t = 0; t < 9; t++)
      for (int c = 0; c < 4; c++) begin
        sum = 0;
        for (int k = 0; k < 6; k++)
          sum += filter_taps[fx][k] * window_sample(cu, clamp_range(y0 - 2 + t, 0, cu_height[cu] + 63),
                                                   clamp_range(x0 + c - 2 + k, 0, cu_width[cu] + 31));
        h[t][c] = int'(sum >>> 2);
      end
    word = '0;
    for (int k = 0; k < 8; k++) begin
      row = 2 * (beat % 2) + k / 4;
      sum = 0;
      for (int j = 0; j < 6; j++) sum += filter_taps[fy][j] * h[row + j][k % 4];
      word[14 * k +: 14] = 14'(clamp_range(int'((sum + 32) >>> 6), 0, 16383));
    end
    return word;
  endfunction

  // Check that each result's vectors and cost belong to its expected prediction
  function automatic void check_case_agreement();
    int cost;
    int wrong;
    logic [127:0] word;
    for (int cu = 0; cu < case_cus; cu++) begin
      cost = 0;
      wrong = 0;
      for (int beat = 0; beat < pred_count[cu]; beat++) begin
        word = predict_beat(cu, beat);
        if (word !== pred_mem[pred_base[cu] + beat]) begin
          if (wrong == 0)
            fail($sformatf("case CU %0d beat %0d: the result vectors predict %h, pred.hex holds %h", cu, beat, word,
                           pred_mem[pred_base[cu] + beat]));
          wrong++;
        end
        cost += beat_cost(cu, beat, pred_mem[pred_base[cu] + beat]);
      end
      if (cost != int'(result_mem[cu][122:96]))
        fail($sformatf("case CU %0d: result cost %0d, expected prediction gives %0d", cu, result_mem[cu][122:96],
                       cost));
    end
  endfunction
