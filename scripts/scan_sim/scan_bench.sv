// Scan shift bench
`timescale 1ps/100fs
module scan_bench;

  localparam int PERIOD = 8000;

  event   fill_memories;
  event   report_memories;
  integer results;
  integer word;
  bit     toggle;

  // Generated: sizes, ports, input drivers and flop probes
  `include "bench_params.vh"
  `include "bench_ports.vh"
  `include "bench_probes.vh"

  logic [CHAINS-1:0] stream [0:WORDS-1];

  // Shift one bit into every chain. scan_in changes early in the low phase
  // and scan_out is sampled at its end, before the next rising edge.
  task automatic shift_cycle();
    #500;
    scan_in = stream[word];
    if (toggle) inputs_random();
    #1500;
    if (toggle) inputs_random();
    #1500;
    $fwrite(results, "out %0d %b\n", word, scan_out);
    #500;
    test_clk = 1'b1;
    #1000;
    if (toggle) inputs_random();
    #2000;
    if (toggle) inputs_random();
    #1000;
    test_clk = 1'b0;
    word = word + 1;
  endtask

  // Change scan_en under the root switching protocol: test_clk is low from
  // its last falling edge for 8 ns before the change and 4 ns after it.
  // NO_PROTOCOL changes it 0.1 ns after the falling edge instead, which
  // must give the delayed groups an extra edge.
  task automatic switch_scan_enable(input logic value);
`ifdef NO_PROTOCOL
    #100;
`else
    #(PERIOD);
`endif
    scan_en = value;
    #(PERIOD / 2);
  endtask

  // Run a load, a capture and an unload
  task automatic load_capture_unload(input integer pass);
    toggle = (pass == 2);
    if (toggle) $display("bench: pass %0d load, %0d cycles, functional inputs toggling", pass, LONGEST);
    else $display("bench: pass %0d load, %0d cycles", pass, LONGEST);
    $fflush();
    -> fill_memories;
    clear_edges();
    repeat (LONGEST) shift_cycle();
    write_edges($sformatf("load%0d", pass));
    inputs_fixed();
    $fwrite(results, "state load%0d %b\n", pass, state);

    $display("bench: pass %0d capture", pass);
    $fflush();

    $fflush();
    clear_edges();
    switch_scan_enable(1'b0);
    #(PERIOD / 2 - 500);
    $fwrite(results, "data capture%0d %b\n", pass, data);
    #500;
    test_clk = 1'b1;
    #500;
    $fwrite(results, "clock capture%0d %b\n", pass, clock);
    #500;
    $fwrite(results, "state capture%0d %b\n", pass, state);
    #(PERIOD / 2 - 1000);
    test_clk = 1'b0;
    write_edges($sformatf("capture%0d", pass));

    $display("bench: pass %0d unload, %0d cycles", pass, LONGEST);
    $fflush();

    $fflush();
    clear_edges();
    switch_scan_enable(1'b1);
    repeat (LONGEST) shift_cycle();
    write_edges($sformatf("unload%0d", pass));
    inputs_fixed();
    $fwrite(results, "state unload%0d %b\n", pass, state);
  endtask

  initial begin
    $readmemh("stream.hex", stream);
    results = $fopen("results.txt", "w");
    word = 0;
    toggle = 1'b0;
    test_clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    inputs_fixed();
    #(2 * PERIOD);

    $display("bench: flush and random shift, %0d cycles", FLUSH + RANDOM);
    $fflush();

    $fflush();
    repeat (FLUSH + RANDOM) shift_cycle();

    load_capture_unload(1);
    load_capture_unload(2);

    -> report_memories;
    #1;
    $fclose(results);
    $display("bench: done at %0t ps", $time);
    $fflush();
    $finish;
  end

endmodule
