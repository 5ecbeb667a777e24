// Scan shift bench

`timescale 1ns/1ps

module scan_shift_bench #(
  parameter int    CHAINS = 2,
  parameter int    RESETS = 1,
  parameter string RESET_NAMES = "rst_core_n"
) (
  output logic              clock,
  output logic              test_mode,
  output logic              scan_en,
  output logic [RESETS-1:0] reset_n,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam realtime PERIOD = 40.0;
  localparam int RESET_CYCLES = 4;
  localparam int REPORT_LIMIT = 5;

  // Chain table
  int    length [CHAINS];
  string domain [CHAINS];
  string invert_links [CHAINS];
  string reset_bits [CHAINS][RESETS];
  string reset_names [RESETS];

  // Model each chain as its input stream delayed by one shift a flop, in a ring that moves its head. The value of
  // flop j is the stream bit at position j inverted by the links between scan_in and the flop.
  logic stream [CHAINS][];
  bit   parity [CHAINS][];
  bit   output_parity [CHAINS];
  int   head [CHAINS];

  int errors [CHAINS];
  int first_known [CHAINS];
  int longest;
  int pattern_length;
  int cycle;

  function automatic logic pattern_bit(input int position);
    localparam logic [7:0] MARKER = 8'b0011_0101;
    int offset;
    if (position < 8) begin
      return MARKER[7 - position];
    end else if (position < 24) begin
      return 1'b1;
    end else if (position < 40) begin
      return 1'b0;
    end
    offset = position - 40;
    return (offset % 8) == ((offset / 8) % 8);
  endfunction

  function automatic logic expected_output(input int chain);
    return stream[chain][(head[chain] + length[chain] - 1) % length[chain]] ^ output_parity[chain];
  endfunction

  // Split the reset names of the parameter
  function automatic void split_reset_names();
    string name;
    int count;
    name = "";
    count = 0;
    for (int index = 0; index <= RESET_NAMES.len(); index++) begin
      if (index == RESET_NAMES.len() || RESET_NAMES[index] == " ") begin
        if (name.len() > 0) begin
          if (count < RESETS) begin
            reset_names[count] = name;
          end
          count++;
        end
        name = "";
      end else begin
        name = {name, string'(RESET_NAMES[index])};
      end
    end
    if (count != RESETS) begin
      $fatal(1, "RESET_NAMES holds %0d names for %0d resets", count, RESETS);
    end
  endfunction

  // Read the table that the tracer wrote
  task automatic read_table(input string path);
    int file;
    int chain;
    int count;
    string word;
    string name;
    string bits;
    bit seen [CHAINS];
    bit done;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain table %s", path);
    end
    done = 1'b0;
    while (!done) begin
      if ($fscanf(file, "%s", word) != 1) begin
        $fatal(1, "%s: ends before its last line", path);
      end
      case (word)
        "chains": begin
          void'($fscanf(file, "%d", count));
          if (count != CHAINS) begin
            $fatal(1, "%s: %0d chains, and the design has %0d", path, count, CHAINS);
          end
        end
        "resets": begin
          void'($fscanf(file, "%d", count));
          if (count != RESETS) begin
            $fatal(1, "%s: %0d resets, and the bench drives %0d", path, count, RESETS);
          end
          for (int index = 0; index < RESETS; index++) begin
            void'($fscanf(file, "%s", name));
            if (name != reset_names[index]) begin
              $fatal(1, "%s: reset %0d is %s, and the bench drives %s", path, index, name, reset_names[index]);
            end
          end
        end
        "chain": begin
          void'($fscanf(file, "%d %d %s", chain, count, name));
          if (chain < 0 || chain >= CHAINS || count < 1) begin
            $fatal(1, "%s: bad chain line for chain %0d", path, chain);
          end
          length[chain] = count;
          domain[chain] = name;
          seen[chain] = 1'b1;
        end
        "invert": begin
          void'($fscanf(file, "%d %s", chain, bits));
          if (chain < 0 || chain >= CHAINS || bits.len() != length[chain] + 1) begin
            $fatal(1, "%s: bad invert line for chain %0d", path, chain);
          end
          invert_links[chain] = bits;
        end
        "reset": begin
          void'($fscanf(file, "%d %s %s", chain, name, bits));
          count = -1;
          for (int index = 0; index < RESETS; index++) begin
            if (reset_names[index] == name) begin
              count = index;
            end
          end
          if (chain < 0 || chain >= CHAINS || count < 0 || bits.len() != length[chain]) begin
            $fatal(1, "%s: bad reset line for chain %0d", path, chain);
          end
          reset_bits[chain][count] = bits;
        end
        "end": begin
          done = 1'b1;
        end
        default: begin
          $fatal(1, "%s: unknown line %s", path, word);
        end
      endcase
    end
    $fclose(file);
    for (int chain_index = 0; chain_index < CHAINS; chain_index++) begin
      if (!seen[chain_index] || invert_links[chain_index].len() == 0) begin
        $fatal(1, "%s: chain %0d is missing", path, chain_index);
      end
      for (int index = 0; index < RESETS; index++) begin
        if (reset_bits[chain_index][index].len() == 0) begin
          $fatal(1, "%s: chain %0d has no line for %s", path, chain_index, reset_names[index]);
        end
      end
    end
  endtask

  // Set up the expected contents as unknown
  function automatic void start_model();
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit running;
      stream[chain] = new[length[chain]];
      parity[chain] = new[length[chain]];
      running = 1'b0;
      for (int position = 0; position < length[chain]; position++) begin
        running ^= invert_links[chain][position] == "1";
        parity[chain][position] = running;
        stream[chain][position] = 1'bx;
      end
      output_parity[chain] = running ^ (invert_links[chain][length[chain]] == "1");
      head[chain] = 0;
      errors[chain] = 0;
      first_known[chain] = -1;
    end
  endfunction

  function automatic void shift_model(input logic [CHAINS-1:0] data);
    for (int chain = 0; chain < CHAINS; chain++) begin
      head[chain] = (head[chain] + length[chain] - 1) % length[chain];
      stream[chain][head[chain]] = data[chain];
    end
  endfunction

  // Clear or set the flops that a low reset port reaches
  function automatic void reset_model(input logic [RESETS-1:0] ports);
    for (int index = 0; index < RESETS; index++) begin
      if (ports[index] == 1'b0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < length[chain]; position++) begin
            if (reset_bits[chain][index][position] == "1") begin
              stream[chain][(head[chain] + position) % length[chain]] = parity[chain][position];
            end else if (reset_bits[chain][index][position] == "s") begin
              stream[chain][(head[chain] + position) % length[chain]] = ~parity[chain][position];
            end
          end
        end
      end
    end
  endfunction

  function automatic void compare();
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected = expected_output(chain);
      if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
        first_known[chain] = cycle + 1;
      end
      if (scan_out[chain] !== expected) begin
        errors[chain]++;
        if (errors[chain] <= REPORT_LIMIT) begin
          $display("scan: chain %0d, shift %0d: scan_out is %b, expected %b", chain, cycle + 1, scan_out[chain],
                   expected);
        end
      end
    end
  endfunction

  initial begin
    string path;
    int reset_start;
    int last_cycle;
    int failed;

    clock = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    reset_n = '1;
    scan_in = '0;

    split_reset_names();
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=TABLE");
    end
    read_table(path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d: %0d flops on %s", chain, length[chain], domain[chain]);
      longest = length[chain] > longest ? length[chain] : longest;
    end
    start_model();

    // Shift the pattern through once with the resets high, then pull every reset low for four cycles and
    // flush what the resets left in the chains.
    pattern_length = longest + 8;
    reset_start = pattern_length + longest;
    last_cycle = reset_start + RESET_CYCLES + longest + 8;
    $display("scan: %0d shifts at %0.0f ns, pattern of %0d bits, resets low in shifts %0d to %0d", last_cycle,
             PERIOD, pattern_length, reset_start + 1, reset_start + RESET_CYCLES);

    for (cycle = 0; cycle < last_cycle; cycle++) begin
      #(PERIOD / 8.0);
      scan_in = {CHAINS{pattern_bit(cycle % pattern_length)}};
      if (cycle == reset_start) begin
        $display("scan: resets low at shift %0d", cycle + 1);
        reset_n = '0;
      end else if (cycle == reset_start + RESET_CYCLES) begin
        $display("scan: resets high at shift %0d", cycle + 1);
        reset_n = '1;
      end
      reset_model(reset_n);

      #(PERIOD * 3.0 / 8.0);
      clock = 1'b1;
      shift_model(scan_in);
      reset_model(reset_n);

      #(PERIOD * 3.0 / 8.0);
      compare();
      if ((cycle + 1) % 1000 == 0) begin
        $display("scan: %0d shifts", cycle + 1);
      end

      #(PERIOD / 8.0);
      clock = 1'b0;
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d: %0d flops on %s, first bit out after %0d shifts, %0d mismatches", chain,
               length[chain], domain[chain], first_known[chain], errors[chain]);
      if (errors[chain] != 0 || first_known[chain] != length[chain]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
