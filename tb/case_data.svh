  // CASE FILES
  localparam int MAX_UPDATES = 48;
  localparam int CASE_WORDS = MAX_UPDATES * BANDS * SAMPLES;

  // setup.hex
  localparam int SETUP_UPDATES         = 0;
  localparam int SETUP_UPDATE_PERIOD   = 1;
  localparam int SETUP_CAPTURE_TIMEOUT = 2;
  localparam int SETUP_AVG_SHIFT       = 3;
  localparam int SETUP_MARGIN          = 4;
  localparam int SETUP_ALARM_RATIO     = 5;
  localparam int SETUP_RELEASE_COUNT   = 6;
  localparam int SETUP_ATTEN0          = 7;
  localparam int SETUP_CONTROL0        = 16;

  // expect.hex, offsets within the 256 words of one update and band
  localparam int EXPECT_FLAGS        = 0;
  localparam int EXPECT_HISTORY_AVG  = 1;
  localparam int EXPECT_HISTORY_LAST = 65;
  localparam int EXPECT_SPECTRUM     = 129;
  localparam int EXPECT_PX_AVG       = 193;
  localparam int EXPECT_PY_AVG       = 194;

  logic [31:0] setup_words [0:SETUP_CONTROL0 + MAX_UPDATES - 1];
  logic [47:0] window_words [0:CASE_WORDS - 1];
  logic [31:0] expect_words [0:CASE_WORDS - 1];
  int          update_total = 0;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string folder;
    folder = {case_root, "/", test_name};
    foreach (setup_words[i])
      setup_words[i] = '0;
    foreach (window_words[i])
      window_words[i] = '0;
    foreach (expect_words[i])
      expect_words[i] = '0;
    if (!file_exists({folder, "/setup.hex"}) || !file_exists({folder, "/windows.hex"}) ||
        !file_exists({folder, "/expect.hex"})) begin
      report_error($sformatf("case files missing in %s (setup.hex, windows.hex, expect.hex)", folder));
      finish_bench();
    end
    $readmemh({folder, "/setup.hex"}, setup_words);
    $readmemh({folder, "/windows.hex"}, window_words);
    $readmemh({folder, "/expect.hex"}, expect_words);
    update_total = int'(setup_words[SETUP_UPDATES]);
    if (update_total < 1 || update_total > MAX_UPDATES) begin
      report_error($sformatf("case %s plays %0d updates, the bench takes 1 to %0d", folder, update_total, MAX_UPDATES));
      finish_bench();
    end
    note($sformatf("case %s: %0d updates, period %0d, timeout %0d, shift %0d, margin 0x%0h, ratio 0x%0h, release %0d",
                   folder, update_total, setup_words[SETUP_UPDATE_PERIOD], setup_words[SETUP_CAPTURE_TIMEOUT],
                   setup_words[SETUP_AVG_SHIFT], setup_words[SETUP_MARGIN], setup_words[SETUP_ALARM_RATIO],
                   setup_words[SETUP_RELEASE_COUNT]));
    check_case_consistency();
  endtask

  // ACCESSORS
  function automatic logic [31:0] setup_value(int index);
    return setup_words[index];
  endfunction

  function automatic logic [31:0] control_word(int update);
    return setup_words[SETUP_CONTROL0 + update];
  endfunction

  function automatic logic [3:0] withheld_bands(int update);
    return control_word(update)[3:0];
  endfunction

  function automatic bit reset_before(int update);
    return control_word(update)[8];
  endfunction

  function automatic bit reset_inside(int update);
    return control_word(update)[9];
  endfunction

  function automatic logic [31:0] expected_word(int update, int band, int offset);
    return expect_words[(update * BANDS + band) * SAMPLES + offset];
  endfunction

  function automatic logic [47:0] window_sample(int update, int band, int sample);
    return window_words[(update * BANDS + band) * SAMPLES + sample];
  endfunction

  function automatic logic [5:0] expected_atten(int update, int band);
    return expected_word(update, band, EXPECT_FLAGS)[5:0];
  endfunction

  function automatic bit expected_violation(int update, int band);
    return expected_word(update, band, EXPECT_FLAGS)[6];
  endfunction

  function automatic bit expected_alarm(int update, int band);
    return expected_word(update, band, EXPECT_FLAGS)[7];
  endfunction

  function automatic bit expected_skip(int update, int band);
    return expected_word(update, band, EXPECT_FLAGS)[8];
  endfunction

  function automatic bit expected_primed_before(int update, int band);
    return expected_word(update, band, EXPECT_FLAGS)[9];
  endfunction

  // Window word w (0..191) of a band in the order HISTORY_AVG, HISTORY_LAST, SPECTRUM.
  function automatic logic [11:0] window_address(int band, int word);
    int window;
    int index;
    window = word / 64 + 1;
    index = 64 * band + word % 64;
    return 12'(window * 12'h400 + 4 * index);
  endfunction

  function automatic string window_name(int word);
    case (word / 64)
      0: return "HISTORY_AVG";
      1: return "HISTORY_LAST";
      default: return "SPECTRUM";
    endcase
  endfunction

  // The model and the bench must agree on which bands are skipped.
  task automatic check_case_consistency();
    for (int update = 0; update < update_total; update++)
      for (int band = 0; band < BANDS; band++)
        if (!reset_inside(update) && expected_skip(update, band) != withheld_bands(update)[band])
          report_error($sformatf("case: update %0d band %0d withheld %0b but expect.hex flags skipped %0b",
                                 update, band, withheld_bands(update)[band], expected_skip(update, band)));
  endtask

  // REGISTER NAMES
  function automatic string register_name(logic [11:0] address);
    logic [11:0] word_address;
    word_address = {address[11:2], 2'b00};
    case (word_address)
      ADDR_ID:              return "ID";
      ADDR_UPDATE_PERIOD:   return "UPDATE_PERIOD";
      ADDR_CAPTURE_TIMEOUT: return "CAPTURE_TIMEOUT";
      ADDR_AVG_SHIFT:       return "AVG_SHIFT";
      ADDR_MARGIN:          return "MARGIN";
      ADDR_ALARM_RATIO:     return "ALARM_RATIO";
      ADDR_RELEASE_COUNT:   return "RELEASE_COUNT";
      ADDR_STATUS:          return "STATUS";
      ADDR_BAND_STATE:      return "BAND_STATE";
      ADDR_UPDATE_COUNT:    return "UPDATE_COUNT";
      ADDR_UPDATE_INTERVAL: return "UPDATE_INTERVAL";
      default: ;
    endcase
    if (word_address >= ADDR_ATTEN0 && word_address < ADDR_ATTEN0 + 16)
      return $sformatf("ATTEN%0d", (word_address - ADDR_ATTEN0) / 4);
    if (word_address >= ADDR_PX_AVG0 && word_address < ADDR_PX_AVG0 + 32)
      return $sformatf("%s%0d", pick(word_address[2], "PY_AVG", "PX_AVG"), (word_address - ADDR_PX_AVG0) / 8);
    if (word_address[11:10] != 2'd0)
      return $sformatf("%s[%0d]", pick(word_address[11:10] == WINDOW_HISTORY_AVG, "HISTORY_AVG",
                            pick(word_address[11:10] == WINDOW_HISTORY_LAST, "HISTORY_LAST", "SPECTRUM")),
                       word_address[9:2]);
    return $sformatf("offset 0x%03h", word_address);
  endfunction
