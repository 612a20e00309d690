// Self-checking unit testbench of the low-power revision's memory wrapper and its clock gates.
`timescale 1ns/1ps
module cfb_sram_tb;

    // CONSTANTS
    localparam real CLK_HALF_NS   = 6.6665;
    localparam real DRIVE_NS      = 1.0;     // inputs change this long after the rising edge
    localparam int  LATENCY       = 2;       // address cycle to the rising edge that takes read_data
    localparam int  WORDS         = 256;
    localparam int  RANDOM_CYCLES = 6000;
    localparam int  SCAN_CYCLES   = 600;
    localparam int  MAX_REPORTED  = 20;

    typedef struct {
        int          cycle;                  // cycle in which read_data must hold the word
        logic [7:0]  address;
        logic [31:0] data;
    } read_t;

    // PORTS
    logic        clk = 1'b0;
    logic        test_enable = 1'b0;
    logic        enable = 1'b0;
    logic        write = 1'b0;
    logic [7:0]  address = '0;
    logic [31:0] write_data = '0;
    wire  [31:0] read_data;

    cfb_sram dut (
        .clk         (clk),
        .test_enable (test_enable),
        .enable      (enable),
        .write       (write),
        .address     (address),
        .write_data  (write_data),
        .read_data   (read_data)
    );

    initial begin
        forever #(CLK_HALF_NS) clk = ~clk;
    end

    // ERRORS
    int cycle = 0;                           // rising edges of clk since time 0
    int errors = 0;

    task automatic fail(string message);
        errors++;
        if (errors <= MAX_REPORTED)
            $display("SRAM FAIL cycle %0d: %s", cycle, message);
        else if (errors == MAX_REPORTED + 1)
            $display("SRAM further errors are counted but not printed");
    endtask

    // REFERENCE
    // The inputs change shortly after each rising edge, as they do from the
    // design's flops, and not at the falling edge, where the wrapper's own
    // assertion samples the select.
    logic [31:0] reference [WORDS];
    bit          written [WORDS];
    read_t       reads [$];
    bit          taken_enable = 1'b0;
    bit          taken_test_enable = 1'b0;
    realtime     clk_rise_time = 0.0;
    int          writes_done = 0;

    always @(posedge clk) begin
        cycle++;
        clk_rise_time = $realtime;
        taken_enable = enable;
        taken_test_enable = test_enable;
        if (enable && write) begin
            reference[address] = write_data;
            written[address] = 1'b1;
            writes_done++;
        end else if (enable) begin
            if (!written[address])
                fail($sformatf("bench: read of address %h before any write", address));
            reads.push_back('{cycle: cycle + LATENCY - 1, address: address, data: reference[address]});
        end
    end

    // MACRO CLOCKS
    int      clk0_rises = 0;
    int      clk1_rises = 0;
    realtime clk0_rise_time = 0.0;
    realtime clk1_rise_time = 0.0;

    always @(posedge dut.u_macro.clk0) begin
        clk0_rises++;
        clk0_rise_time = $realtime;
    end

    always @(posedge dut.u_macro.clk1) begin
        clk1_rises++;
        clk1_rise_time = $realtime;
    end

    always @(dut.u_macro.clk0 or dut.u_macro.clk1) begin
        if ($isunknown({dut.u_macro.clk0, dut.u_macro.clk1}))
            fail($sformatf("macro clocks unknown: clk0 %b clk1 %b", dut.u_macro.clk0, dut.u_macro.clk1));
    end

    // CHECKS
    // At each falling edge: the macro clocks of the rising edge just passed,
    // then the read data that the next rising edge takes.
    int          reads_checked = 0;
    int          holds_checked = 0;
    int          clk0_pulses = 0;
    int          test_cycles = 0;
    bit          read_seen = 1'b0;
    logic [31:0] last_read;

    always @(negedge clk) begin
        int clk0_expected;
        int clk1_expected;

        if (cycle > 0) begin
            clk0_expected = (taken_enable || taken_test_enable) ? 1 : 0;
            clk1_expected = taken_test_enable ? 1 : 0;
            if (clk0_rises != clk0_expected)
                fail($sformatf("clk0 rose %0d times with enable %b test_enable %b, expected %0d", clk0_rises,
                               taken_enable, taken_test_enable, clk0_expected));
            else if (clk0_rises == 1 && clk0_rise_time != clk_rise_time)
                fail($sformatf("clk0 rose at %0.3f ns, clk at %0.3f ns", clk0_rise_time, clk_rise_time));
            if (clk1_rises != clk1_expected)
                fail($sformatf("clk1 rose %0d times with test_enable %b, expected %0d", clk1_rises,
                               taken_test_enable, clk1_expected));
            else if (clk1_rises == 1 && clk1_rise_time != clk_rise_time)
                fail($sformatf("clk1 rose at %0.3f ns, clk at %0.3f ns", clk1_rise_time, clk_rise_time));
            clk0_pulses += clk0_rises;
            if (taken_test_enable)
                test_cycles++;
        end
        clk0_rises = 0;
        clk1_rises = 0;

        if (reads.size() > 0 && reads[0].cycle < cycle) begin
            fail("bench: a read was left unchecked");
            reads.delete();
        end
        if (reads.size() > 0 && reads[0].cycle == cycle) begin
            read_t expected;

            expected = reads.pop_front();
            reads_checked++;
            if (read_data !== expected.data)
                fail($sformatf("read of address %h gave %h, expected %h", expected.address, read_data, expected.data));
            read_seen = 1'b1;
            last_read = expected.data;
        end else if (read_seen) begin
            holds_checked++;
            if (read_data !== last_read)
                fail($sformatf("read_data changed to %h without a read, holding %h", read_data, last_read));
        end
    end

    // STIMULUS
    // Bursts of accesses and idle gaps of random length, with a quarter of the
    // addresses taken from the last words written so that reads meet fresh writes.
    logic [7:0] recent [4] = '{default: '0};

    task automatic next_cycle();
        @(posedge clk);
        #(DRIVE_NS);
    endtask

    task automatic idle();
        next_cycle();
        enable = 1'b0;
        write = 1'($urandom);
        address = 8'($urandom);
        write_data = $urandom;
    endtask

    task automatic access(bit is_write, logic [7:0] where);
        next_cycle();
        enable = 1'b1;
        write = is_write;
        address = where;
        write_data = $urandom;
        if (is_write)
            recent[$urandom_range(0, 3)] = where;
    endtask

    task automatic random_traffic(int cycles);
        int done = 0;

        while (done < cycles) begin
            int length = $urandom_range(1, 6);
            bit busy = $urandom_range(0, 99) < 60;

            for (int step = 0; step < length; step++) begin
                if (busy)
                    access($urandom_range(0, 99) < 45, ($urandom_range(0, 3) == 0) ? recent[$urandom_range(0, 3)]
                                                                                  : 8'($urandom));
                else
                    idle();
            end
            done += length;
        end
    endtask

    task automatic set_test_enable(bit value);
        next_cycle();
        test_enable = value;
        enable = 1'b0;
    endtask

    int seed = 1;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("SRAM seed %0d", seed);

        // every word written once, with idle gaps
        for (int word = 0; word < WORDS; word++) begin
            repeat ($urandom_range(0, 2))
                idle();
            access(1'b1, 8'(word));
        end

        // gated traffic, then shift and capture with both gates open, then gated again
        random_traffic(RANDOM_CYCLES);
        set_test_enable(1'b1);
        random_traffic(SCAN_CYCLES);
        set_test_enable(1'b0);
        random_traffic(RANDOM_CYCLES);
        repeat (LATENCY + 2)
            idle();

        $display("SRAM %0d cycles, %0d writes, %0d reads checked, %0d holds checked, %0d clk0 pulses, %0d test cycles",
                 cycle, writes_done, reads_checked, holds_checked, clk0_pulses, test_cycles);
        if (reads.size() > 0)
            fail($sformatf("bench: %0d reads left unchecked", reads.size()));
        if (reads_checked == 0 || test_cycles == 0)
            fail("bench: nothing checked");
        if (errors == 0) begin
            $display("SRAM PASS");
            $finish;
        end else begin
            $display("SRAM FAIL: %0d errors", errors);
            $fatal(1, "%0d errors", errors);
        end
    end

endmodule
