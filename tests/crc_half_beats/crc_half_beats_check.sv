// Sector CRC of the low-power revision against release 1.4's and a serial CRC-32C.
module crc_half_beats_check;

  localparam int SECTORS = 4000;

  logic         clk = 1'b0;
  logic [127:0] beat;
  logic         start_full;
  logic         select_high;
  logic         select_low;
  logic         update_full;
  logic         update_half;
  logic         take_trailer;
  logic         released_low_match;
  logic         released_trailer_match;
  logic         low_match;
  logic         trailer_match;

  logic [31:0]  expected;
  int           checks;
  int           errors;
  int           low_matches;
  int           trailer_matches;

  released_sector_crc u_released (
    .clk           (clk),
    .beat          (beat),
    .start_full    (start_full),
    .select_high   (select_high),
    .update_full   (update_full),
    .update_half   (update_half),
    .take_trailer  (take_trailer),
    .low_match     (released_low_match),
    .trailer_match (released_trailer_match)
  );

  eca_sector_crc u_crc (
    .clk           (clk),
    .beat          (beat),
    .start_full    (start_full),
    .select_high   (select_high),
    .select_low    (select_low),
    .update_full   (update_full),
    .update_half   (update_half),
    .take_trailer  (take_trailer),
    .low_match     (low_match),
    .trailer_match (trailer_match)
  );

  // SERIAL REFERENCE
  function automatic logic [31:0] serial_crc(input logic [31:0] crc, input logic [127:0] data,
                                             input int first_byte, input int bytes);
    logic feedback;
    for (int i = 8 * first_byte; i < 8 * (first_byte + bytes); i++) begin
      feedback = crc[0] ^ data[i];
      crc = crc >> 1;
      if (feedback) begin
        crc = crc ^ 32'h82F63B78;
      end
    end
    return crc;
  endfunction

  // STIMULUS
  task automatic cycle();
    #1 clk = 1'b1;
    #1 clk = 1'b0;
  endtask

  task automatic new_beat();
    start_full   = 1'b0;
    select_high  = 1'b0;
    select_low   = 1'b0;
    update_full  = 1'b0;
    update_half  = 1'b0;
    take_trailer = 1'b0;
    beat         = {$urandom, $urandom, $urandom, $urandom};
  endtask

  // Stalls between beats, as the parser holds its selects while waiting.
  task automatic stall();
    repeat ($urandom_range(0, 2)) begin
      new_beat();
      cycle();
    end
  endtask

  task automatic full_beats(input int count, input logic starts);
    for (int i = 0; i < count; i++) begin
      stall();
      new_beat();
      start_full  = starts && (i == 0);
      update_full = 1'b1;
      expected    = serial_crc(expected, beat, 0, 16);
      cycle();
    end
  endtask

  task automatic compare(input string name, input logic released, input logic revised, input logic wanted);
    checks++;
    if (revised !== released || revised !== wanted) begin
      errors++;
      $display("crc_half_beats: %s is %b, release 1.4 gives %b, the serial CRC %b", name, revised, released, wanted);
    end
  endtask

  // SECTORS
  // Each round is a sector on a beat boundary, then one that starts in the middle of a beat.
  // Half of the trailers are right.
  initial begin
    logic wanted;
    new_beat();
    for (int round = 0; round < SECTORS / 2; round++) begin
      expected = 32'hFFFFFFFF;
      full_beats(32, 1'b1);

      stall();
      new_beat();
      if ($urandom_range(0, 1)) begin
        beat[31:0] = ~expected;
      end
      select_high = 1'b1;
      update_half = 1'b1;
      #0.5;
      wanted = (beat[31:0] == ~expected);
      compare("low_match", released_low_match, low_match, wanted);
      low_matches += int'(low_match);
      expected = serial_crc(32'hFFFFFFFF, beat, 8, 8);
      cycle();

      full_beats(31, 1'b0);

      stall();
      new_beat();
      select_low   = 1'b1;
      update_half  = 1'b1;
      take_trailer = 1'b1;
      expected     = serial_crc(expected, beat, 0, 8);
      if ($urandom_range(0, 1)) begin
        beat[95:64] = ~expected;
      end
      wanted = (beat[95:64] == ~expected);
      cycle();
      new_beat();
      #0.5;
      compare("trailer_match", released_trailer_match, trailer_match, wanted);
      trailer_matches += int'(trailer_match);
      cycle();
    end

    $display("crc_half_beats: %0d compares, %0d low matches, %0d trailer matches, %0d errors",
             checks, low_matches, trailer_matches, errors);
    if (errors != 0 || low_matches == 0 || trailer_matches == 0) begin
      $fatal(1, "crc_half_beats: FAILED");
    end
    $display("crc_half_beats: PASSED");
    $finish;
  end

endmodule
