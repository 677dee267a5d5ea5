//==============================================================================
// ide_macro_gate_tb.sv  Gated SRAM wrappers against ungated macros
//==============================================================================

module ide_macro_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD    = 0.943;
  localparam int  RANDOM_CYCLES = 40000;
  localparam int  BANKS         = 4;
  localparam int  KEY_SETS      = 2;

  logic clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  //============================================================================
  // Branch clock
  //============================================================================

  // The root enable is registered from clk as in the slice, so the branch
  // stops for whole cycles while the selects below go on changing
  logic root_wake = 1'b1;
  logic root_enable;
  logic branch_clk;

  always_ff @(posedge clk) begin
    root_enable <= root_wake;
  end

  ide_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (1'b0),
    .gated_clk   (branch_clk)
  );

  //============================================================================
  // Banks of 256x128 on the branch clock
  //============================================================================

  logic [BANKS-1:0] bank_enable = '0;
  logic [BANKS-1:0] bank_write  = '0;
  logic [7:0]       bank_address [BANKS];
  logic [127:0]     bank_wdata   [BANKS];
  logic [127:0]     bank_gated   [BANKS];
  logic [127:0]     bank_plain   [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ide_sram_256x128 u_gated (
      .clk        (branch_clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_wdata[b]),
      .read_data  (bank_gated[b])
    );

    fakeram_256x128 u_plain (
      .clk     (branch_clk),
      .ce_in   (bank_enable[b]),
      .we_in   (bank_write[b]),
      .addr_in (bank_address[b]),
      .wd_in   (bank_wdata[b]),
      .rd_out  (bank_plain[b])
    );
  end

  //============================================================================
  // Key sets of 64x256 on the branch clock
  //============================================================================

  logic [KEY_SETS-1:0] key_enable = '0;
  logic [KEY_SETS-1:0] key_write  = '0;
  logic [5:0]          key_address [KEY_SETS];
  logic [255:0]        key_wdata   [KEY_SETS];
  logic [255:0]        key_gated   [KEY_SETS];
  logic [255:0]        key_plain   [KEY_SETS];

  for (genvar k = 0; k < KEY_SETS; k++) begin : g_key
    ide_sram_64x256 u_gated (
      .clk        (branch_clk),
      .enable     (key_enable[k]),
      .write      (key_write[k]),
      .address    (key_address[k]),
      .write_data (key_wdata[k]),
      .read_data  (key_gated[k])
    );

    fakeram7_64x256 u_plain (
      .clk     (branch_clk),
      .ce_in   (key_enable[k]),
      .we_in   (key_write[k]),
      .addr_in (key_address[k]),
      .wd_in   (key_wdata[k]),
      .rd_out  (key_plain[k])
    );
  end

  //============================================================================
  // Register file on the ungated clock
  //============================================================================

  logic        file_write = 1'b0;
  logic        file_read  = 1'b0;
  logic [6:0]  file_write_address;
  logic [6:0]  file_read_address;
  logic [63:0] file_wdata;
  logic [63:0] file_gated;
  logic [63:0] file_plain;

  ide_regfile_128x64 u_file_gated (
    .clk           (clk),
    .write         (file_write),
    .write_address (file_write_address),
    .write_data    (file_wdata),
    .read          (file_read),
    .read_address  (file_read_address),
    .read_data     (file_gated)
  );

  fakeregfile_128x64 u_file_plain (
    .wclk      (clk),
    .wen_in    (file_write),
    .waddr_in  (file_write_address),
    .wdata_in  (file_wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (file_read),
    .raddr_in  (file_read_address),
    .rdata_out (file_plain)
  );

  //============================================================================
  // Expected contents
  //============================================================================

  // Shadow memories follow every edge that reaches a macro, read before write
  logic [127:0] bank_memory [BANKS][256];
  logic [255:0] key_memory  [KEY_SETS][64];
  logic [63:0]  file_memory [128];

  logic [BANKS-1:0]    bank_read_q = '0;
  logic [127:0]        bank_expected [BANKS];
  logic [KEY_SETS-1:0] key_read_q = '0;
  logic [255:0]        key_expected [KEY_SETS];
  logic                file_read_q = 1'b0;
  logic                file_write_q = 1'b0;
  logic [63:0]         file_expected;
  logic                root_stopped_q = 1'b0;
  logic                first_edge = 1'b0;

  always @(posedge branch_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read_q[b] <= bank_enable[b];
      if (bank_enable[b]) begin
        bank_expected[b] <= bank_memory[b][bank_address[b]];
        if (bank_write[b]) begin
          bank_memory[b][bank_address[b]] <= bank_wdata[b];
        end
      end
    end
    for (int k = 0; k < KEY_SETS; k++) begin
      key_read_q[k] <= key_enable[k];
      if (key_enable[k]) begin
        key_expected[k] <= key_memory[k][key_address[k]];
        if (key_write[k]) begin
          key_memory[k][key_address[k]] <= key_wdata[k];
        end
      end
    end
  end

  always @(posedge clk) begin
    file_read_q  <= file_read;
    file_write_q <= file_write;
    if (file_read) begin
      file_expected <= file_memory[file_read_address];
    end
    if (file_write) begin
      file_memory[file_write_address] <= file_wdata;
    end
  end

  // An edge of the branch after a stopped cycle is the first after a stretch
  always @(posedge clk) begin
    root_stopped_q <= !root_enable;
    first_edge     <= root_enable && root_stopped_q;
  end

  //============================================================================
  // Checks
  //============================================================================

  int passed = 0;
  int failed = 0;
  int bank_checked = 0;
  int bank_mismatch = 0;
  int bank_held_checked = 0;
  int bank_held_mismatch = 0;
  int key_checked = 0;
  int key_mismatch = 0;
  int key_held_checked = 0;
  int key_held_mismatch = 0;
  int file_checked = 0;
  int file_mismatch = 0;
  int file_held_checked = 0;
  int file_held_mismatch = 0;
  int first_edge_reads = 0;
  int bank_swaps = 0;
  int split_cycles = 0;
  int file_same_cycle = 0;
  int file_next_cycle = 0;

  logic [127:0] bank_held [BANKS];
  logic [255:0] key_held  [KEY_SETS];
  logic [63:0]  file_held;
  logic [6:0]   file_last_write_address;
  logic         file_last_write = 1'b0;

  function automatic string item(string name);
    string padded;
    padded = name;
    while (padded.len() < 30) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  function automatic void report_first(ref int count, input string text);
    if (count < 5) begin
      $display("MISMATCH %0.3f ns %s", $realtime, text);
    end
    count++;
  endfunction

  // Read data is compared half a cycle after every edge, once it has settled.
  // After a read both wrappers must give the shadow word. After an edge that
  // left a bank deselected the gated wrapper must still hold its last word.
  always @(negedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_read_q[b]) begin
        bank_checked++;
        if (bank_gated[b] !== bank_expected[b] || bank_plain[b] !== bank_expected[b]) begin
          report_first(bank_mismatch, $sformatf("bank %0d: gated %h, ungated %h, expected %h",
                       b, bank_gated[b], bank_plain[b], bank_expected[b]));
        end
        bank_held[b] = bank_expected[b];
      end else if (!$isunknown(bank_held[b])) begin
        bank_held_checked++;
        if (bank_gated[b] !== bank_held[b]) begin
          report_first(bank_held_mismatch, $sformatf("bank %0d deselected: gated %h, held %h",
                       b, bank_gated[b], bank_held[b]));
        end
      end
    end
    for (int k = 0; k < KEY_SETS; k++) begin
      if (key_read_q[k]) begin
        key_checked++;
        if (key_gated[k] !== key_expected[k] || key_plain[k] !== key_expected[k]) begin
          report_first(key_mismatch, $sformatf("key set %0d: gated %h, ungated %h, expected %h",
                       k, key_gated[k], key_plain[k], key_expected[k]));
        end
        key_held[k] = key_expected[k];
      end else if (!$isunknown(key_held[k])) begin
        key_held_checked++;
        if (key_gated[k] !== key_held[k]) begin
          report_first(key_held_mismatch, $sformatf("key set %0d deselected: gated %h, held %h",
                       k, key_gated[k], key_held[k]));
        end
      end
    end
    // A write alone still clocks the read port, whose data is then unknown
    if (file_read_q) begin
      file_checked++;
      if (file_gated !== file_expected || file_plain !== file_expected) begin
        report_first(file_mismatch, $sformatf("register file: gated %h, ungated %h, expected %h",
                     file_gated, file_plain, file_expected));
      end
      file_held = file_expected;
    end else if (file_write_q) begin
      file_held = 'x;
    end else if (!$isunknown(file_held)) begin
      file_held_checked++;
      if (file_gated !== file_held) begin
        report_first(file_held_mismatch, $sformatf("register file idle: gated %h, held %h", file_gated, file_held));
      end
    end
    if (first_edge && (bank_read_q != '0 || key_read_q != '0)) begin
      first_edge_reads++;
    end
  end

  // Cases that the random part must reach. A return is a read of bank b
  // alone, after a read of another bank alone, after a read of b alone, at
  // three edges in a row.
  int single_read [2] = '{-1, -1};

  always @(posedge branch_clk) begin
    int reads;
    int bank;
    reads = 0;
    bank  = -1;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_enable[b] && !bank_write[b]) begin
        reads++;
        bank = b;
      end
    end
    if (reads != 1) begin
      bank = -1;
    end
    if (bank >= 0 && single_read[1] == bank && single_read[0] >= 0 && single_read[0] != bank) begin
      bank_swaps++;
    end
    single_read[1] = single_read[0];
    single_read[0] = bank;
    for (int w = 0; w < BANKS; w++) begin
      for (int r = 0; r < BANKS; r++) begin
        if (w != r && bank_enable[w] && bank_write[w] && bank_enable[r] && !bank_write[r]) begin
          split_cycles++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (file_write && file_read && file_write_address == file_read_address) begin
      file_same_cycle++;
    end
    if (file_last_write && file_read && file_read_address == file_last_write_address) begin
      file_next_cycle++;
    end
    file_last_write         <= file_write;
    file_last_write_address <= file_write_address;
  end

  task automatic result(input string name, input logic pass, input string text);
    if (pass) begin
      passed++;
      $display("PASS  %s %s", item(name), text);
    end else begin
      failed++;
      $display("FAIL  %s %s", item(name), text);
    end
  endtask

  //============================================================================
  // Stimulus
  //============================================================================

  // Every select, address and data input changes just after a rising edge of
  // clk, as a register on clk would drive it
  task automatic next_cycle();
    @(posedge clk);
    #(CLK_PERIOD / 8);
  endtask

  task automatic quiet();
    bank_enable = '0;
    bank_write  = '0;
    key_enable  = '0;
    key_write   = '0;
    file_write  = 1'b0;
    file_read   = 1'b0;
  endtask

  task automatic bank_access(input int bank, input logic write, input logic [7:0] address);
    bank_enable[bank]  = 1'b1;
    bank_write[bank]   = write;
    bank_address[bank] = address;
    bank_wdata[bank]   = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic random_cycle();
    int mode;

    quiet();
    mode = $urandom_range(0, 9);
    for (int b = 0; b < BANKS; b++) begin
      bank_address[b] = 8'($urandom);
      bank_wdata[b]   = {$urandom, $urandom, $urandom, $urandom};
    end
    if (mode < 3) begin
      // Window: all four ways read at one set
      for (int b = 0; b < BANKS; b++) begin
        bank_enable[b]  = 1'b1;
        bank_address[b] = bank_address[0];
      end
    end else if (mode < 6) begin
      // Hold: one bank written, another read
      int write_bank;
      int read_bank;
      write_bank = $urandom_range(0, BANKS - 1);
      read_bank  = $urandom_range(0, BANKS - 1);
      if ($urandom_range(0, 1)) begin
        bank_enable[write_bank] = 1'b1;
        bank_write[write_bank]  = 1'b1;
      end
      if ($urandom_range(0, 1) && !(bank_enable[read_bank])) begin
        bank_enable[read_bank] = 1'b1;
      end
    end else if (mode < 8) begin
      // Any mix
      bank_enable = 4'($urandom);
      bank_write  = 4'($urandom) & bank_enable;
    end
    if ($urandom_range(0, 3) == 0) begin
      int set;
      set = $urandom_range(0, KEY_SETS - 1);
      key_enable[set]  = 1'b1;
      key_write[set]   = $urandom_range(0, 3) == 0;
      key_address[set] = 6'($urandom);
      key_wdata[set]   = {8{$urandom}};
    end
    file_write         = $urandom_range(0, 2) == 0;
    file_read          = $urandom_range(0, 1) == 0;
    file_write_address = 7'($urandom_range(0, 15));
    file_read_address  = $urandom_range(0, 1) ? file_write_address : 7'($urandom_range(0, 15));
    file_wdata         = {$urandom, $urandom};
  endtask

  initial begin
    // The root enable is unknown until the first edge of clk, and so is the
    // branch clock, so the selects stay low for a few cycles first
    repeat (4) next_cycle();

    // Fill every word so that all expected reads are known
    for (int address = 0; address < 256; address++) begin
      next_cycle();
      quiet();
      for (int b = 0; b < BANKS; b++) begin
        bank_access(b, 1'b1, 8'(address));
      end
      if (address < 64) begin
        for (int k = 0; k < KEY_SETS; k++) begin
          key_enable[k]  = 1'b1;
          key_write[k]   = 1'b1;
          key_address[k] = 6'(address);
          key_wdata[k]   = {8{$urandom}};
        end
      end
      if (address < 128) begin
        file_write         = 1'b1;
        file_write_address = 7'(address);
        file_wdata         = {$urandom, $urandom};
      end
    end

    // Read of bank 1 at the first edge after a stopped stretch. A write
    // select to bank 2 comes and goes while the branch is stopped.
    next_cycle();
    quiet();
    root_wake = 1'b0;
    repeat (4) next_cycle();
    bank_access(2, 1'b1, 8'd7);
    next_cycle();
    quiet();
    repeat (2) next_cycle();
    root_wake = 1'b1;
    bank_access(1, 1'b0, 8'd9);
    repeat (3) next_cycle();
    quiet();
    next_cycle();
    bank_access(2, 1'b0, 8'd7);
    next_cycle();
    quiet();

    // Bank 0, then 1, then 0 on consecutive edges, then a write and a read
    // of different banks in one cycle
    bank_access(0, 1'b0, 8'd3);
    next_cycle();
    quiet();
    bank_access(1, 1'b0, 8'd3);
    next_cycle();
    quiet();
    bank_access(0, 1'b0, 8'd4);
    next_cycle();
    quiet();
    bank_access(0, 1'b1, 8'd5);
    bank_access(1, 1'b0, 8'd5);
    next_cycle();
    quiet();
    bank_access(0, 1'b0, 8'd5);
    next_cycle();
    quiet();

    // Register file: write and read of one word in a cycle, the read of it
    // in the next, and a write alone between reads
    file_write         = 1'b1;
    file_write_address = 7'd20;
    file_wdata         = 64'h0123_4567_89ab_cdef;
    file_read          = 1'b1;
    file_read_address  = 7'd20;
    next_cycle();
    quiet();
    file_read         = 1'b1;
    file_read_address = 7'd20;
    next_cycle();
    quiet();
    file_write         = 1'b1;
    file_write_address = 7'd21;
    file_wdata         = 64'hfedc_ba98_7654_3210;
    next_cycle();
    quiet();
    file_read         = 1'b1;
    file_read_address = 7'd21;
    next_cycle();
    quiet();

    // Random selects with the branch stopping and restarting
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      if ($urandom_range(0, 15) == 0) begin
        root_wake = ~root_wake;
      end
      random_cycle();
      next_cycle();
    end
    quiet();
    root_wake = 1'b1;
    repeat (4) next_cycle();

    result("macro_gate.bank_reads", bank_mismatch == 0 && bank_checked > 0,
           $sformatf("%0d of %0d cycles after a bank read differ", bank_mismatch, bank_checked));
    result("macro_gate.bank_hold", bank_held_mismatch == 0 && bank_held_checked > 0,
           $sformatf("%0d of %0d deselected cycles lose the last word", bank_held_mismatch, bank_held_checked));
    result("macro_gate.key_reads", key_mismatch == 0 && key_checked > 0,
           $sformatf("%0d of %0d cycles after a key set read differ", key_mismatch, key_checked));
    result("macro_gate.key_hold", key_held_mismatch == 0 && key_held_checked > 0,
           $sformatf("%0d of %0d deselected cycles lose the last word", key_held_mismatch, key_held_checked));
    result("macro_gate.file_reads", file_mismatch == 0 && file_checked > 0,
           $sformatf("%0d of %0d cycles after a register file read differ", file_mismatch, file_checked));
    result("macro_gate.file_hold", file_held_mismatch == 0 && file_held_checked > 0,
           $sformatf("%0d of %0d idle cycles lose the last word", file_held_mismatch, file_held_checked));
    result("macro_gate.first_edge_reads", first_edge_reads > 0,
           $sformatf("%0d reads at the first branch edge after a stop", first_edge_reads));
    result("macro_gate.bank_swaps", bank_swaps > 0,
           $sformatf("%0d reads returning to a bank after another", bank_swaps));
    result("macro_gate.split_cycles", split_cycles > 0,
           $sformatf("%0d cycles writing one bank and reading another", split_cycles));
    result("macro_gate.file_same_cycle", file_same_cycle > 0 && file_next_cycle > 0,
           $sformatf("%0d same-cycle and %0d next-cycle reads of a written word", file_same_cycle, file_next_cycle));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
