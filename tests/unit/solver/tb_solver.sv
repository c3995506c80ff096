// LDL solver unit test
module tb_solver;

  import "DPI-C" function void model_build(input int kind, input int seed);
  import "DPI-C" function longint unsigned model_initial(input int bank, input int address);
  import "DPI-C" function longint unsigned model_expected(input int bank, input int address);
  import "DPI-C" function int model_checked(input int bank, input int address);
  import "DPI-C" function int unsigned model_lambda();
  import "DPI-C" function int model_pivot_error();
  import "DPI-C" function int model_pivot_index();

  localparam int WATCHDOG_CYCLES = 20000;

  logic             clk = 1'b0;
  logic             reset;
  logic             start;
  logic             busy;
  logic             done;
  logic [31:0]      lambda;
  logic             pivot_error;
  logic [4:0]       pivot_index;
  logic [3:0]       solver_ce;
  logic [3:0]       solver_we;
  logic [3:0][7:0]  solver_addr;
  logic [3:0][63:0] solver_wdata;
  logic [3:0]       bench_ce;
  logic [3:0]       bench_we;
  logic [3:0][7:0]  bench_addr;
  logic [3:0][63:0] bench_wdata;
  logic [3:0][63:0] rdata;

  int errors = 0;
  int cycles;
  int first_cycles = 0;

  always #5 clk = ~clk;

  dpda_solver dut (
    .clk         (clk),
    .reset       (reset),
    .start       (start),
    .busy        (busy),
    .done        (done),
    .lambda      (lambda),
    .pivot_error (pivot_error),
    .pivot_index (pivot_index),
    .mat_ce      (solver_ce),
    .mat_we      (solver_we),
    .mat_addr    (solver_addr),
    .mat_wdata   (solver_wdata),
    .mat_rdata   (rdata)
  );

  // Combine requests by OR, as the top does
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    dpda_sram_256x64 u_bank (
      .clk     (clk),
      .scan_en (1'b0),
      .ce      (solver_ce[bank] | bench_ce[bank]),
      .we      (solver_we[bank] | bench_we[bank]),
      .addr    (solver_addr[bank] | bench_addr[bank]),
      .wdata   (solver_wdata[bank] | bench_wdata[bank]),
      .rdata   (rdata[bank])
    );
  end

  task automatic fail(input string message);
    errors++;
    if (errors < 30) begin
      $display("  FAIL %s", message);
    end
  endtask

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // Check that an idle solver drives nothing
  always @(negedge clk) begin
    if (!reset && !busy && (solver_ce !== '0 || solver_we !== '0 || solver_addr !== '0 || solver_wdata !== '0)) begin
      fail("bank request while idle");
    end
  end

  task automatic load_banks();
    for (int address = 0; address < 256; address++) begin
      for (int bank = 0; bank < 4; bank++) begin
        bench_ce[bank] = 1'b1;
        bench_we[bank] = 1'b1;
        bench_addr[bank] = 8'(address);
        bench_wdata[bank] = model_initial(bank, address);
      end
      step();
    end
    bench_ce = '0;
    bench_we = '0;
    bench_addr = '0;
    bench_wdata = '0;
  endtask

  task automatic check_banks(input string name);
    int mismatches = 0;
    for (int address = 0; address < 256; address++) begin
      bench_ce = 4'hF;
      bench_addr = {4{8'(address)}};
      step();
      for (int bank = 0; bank < 4; bank++) begin
        if (model_checked(bank, address) != 0 && rdata[bank] !== model_expected(bank, address)) begin
          mismatches++;
          fail($sformatf("%s: bank %0d word %0d is %h, expected %h", name, bank, address,
                         rdata[bank], model_expected(bank, address)));
        end
      end
    end
    bench_ce = '0;
    bench_addr = '0;
    $display("tb_solver: %s, banks checked, %0d words differ", name, mismatches);
  endtask

  task automatic run_solver(input string name);
    lambda = model_lambda();
    start = 1'b1;
    step();
    start = 1'b0;
    lambda = $urandom();
    cycles = 1;
    if (!busy) begin
      fail($sformatf("%s: busy low after start", name));
    end
    while (!done && cycles < WATCHDOG_CYCLES) begin
      step();
      cycles++;
    end
    if (!done) begin
      fail($sformatf("%s: no done within %0d cycles", name, WATCHDOG_CYCLES));
    end
    $display("tb_solver: %s, done after %0d cycles, pivot_error %0d, pivot_index %0d",
             name, cycles, pivot_error, pivot_index);
    if (pivot_error !== 1'(model_pivot_error())) begin
      fail($sformatf("%s: pivot_error %b, expected %0d", name, pivot_error, model_pivot_error()));
    end
    if (pivot_error && pivot_index !== 5'(model_pivot_index())) begin
      fail($sformatf("%s: pivot_index %0d, expected %0d", name, pivot_index, model_pivot_index()));
    end

    // Check the pulse and the held status
    step();
    if (done || busy) begin
      fail($sformatf("%s: done or busy high after the done cycle", name));
    end
    repeat (3) step();
    if (pivot_error !== 1'(model_pivot_error())) begin
      fail($sformatf("%s: pivot_error not held", name));
    end
  endtask

  task automatic run_case(input int kind, input int seed);
    string name;
    name = $sformatf("case kind %0d seed %0d", kind, seed);
    model_build(kind, seed);
    load_banks();
    run_solver(name);
    if (kind == 0 && first_cycles == 0) begin
      first_cycles = cycles;
    end
    check_banks(name);
  endtask

  initial begin
    reset = 1'b1;
    start = 1'b0;
    lambda = '0;
    bench_ce = '0;
    bench_we = '0;
    bench_addr = '0;
    bench_wdata = '0;
    repeat (5) step();
    reset = 1'b0;
    step();

    $display("tb_solver: random Gram matrices");
    run_case(0, 1);
    run_case(0, 2);
    $display("tb_solver: exact cancellation and wide exponent range");
    run_case(3, 1);
    run_case(4, 1);
    run_case(4, 2);
    run_case(5, 1);
    $display("tb_solver: bad pivots");
    run_case(1, 1);
    run_case(1, 2);
    run_case(2, 1);
    run_case(6, 1);

    // Reset in mid-factorization, then solve again
    $display("tb_solver: reset during a solve");
    model_build(0, 3);
    load_banks();
    lambda = model_lambda();
    start = 1'b1;
    step();
    start = 1'b0;
    repeat (3000) step();
    reset = 1'b1;
    repeat (2) step();
    reset = 1'b0;
    step();
    if (busy || done || solver_ce != '0) begin
      fail("solver active after reset");
    end
    load_banks();
    run_solver("after reset");
    check_banks("after reset");

    $display("FIGURE solver_cycles %0d", first_cycles);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $error("TEST FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
