// Wrapper that runs the two-lane derivative and revision B side by side under the bench.
`timescale 1ns/1ps

typedef struct packed {
    logic        csb0;
    logic        web0;
    logic [3:0]  wmask0;
    logic [7:0]  addr0;
    logic [31:0] din0;
} cfb_lockstep_port_t;

module cfb (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        probe_valid,
    input  wire [31:0] probe_data,
    input  wire [1:0]  probe_cavity,
    input  wire        probe_turn,
    input  wire        probe_gap,

    output wire        drive_valid,
    output wire [31:0] drive_data,
    output wire [1:0]  drive_cavity,
    output wire        drive_turn,
    output wire        drive_gap,

    input  wire        apb_pclk,
    input  wire        apb_presetn,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [8:0]  scan_in,
    output wire [8:0]  scan_out
);

    typedef struct packed {
        logic        drive_valid;
        logic [31:0] drive_data;
        logic [1:0]  drive_cavity;
        logic        drive_turn;
        logic        drive_gap;
        logic [31:0] apb_prdata;
        logic        apb_pready;
        logic        apb_pslverr;
        logic [8:0]  scan_out;
    } outputs_t;

    // DESIGNS
    wire outputs_t test_outputs;
    wire outputs_t reference_outputs;

    twolane_cfb u_test (
        .clk          (clk),
        .rst_n        (rst_n),
        .probe_valid  (probe_valid),
        .probe_data   (probe_data),
        .probe_cavity (probe_cavity),
        .probe_turn   (probe_turn),
        .probe_gap    (probe_gap),
        .drive_valid  (test_outputs.drive_valid),
        .drive_data   (test_outputs.drive_data),
        .drive_cavity (test_outputs.drive_cavity),
        .drive_turn   (test_outputs.drive_turn),
        .drive_gap    (test_outputs.drive_gap),
        .apb_pclk     (apb_pclk),
        .apb_presetn  (apb_presetn),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_paddr    (apb_paddr),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (test_outputs.apb_prdata),
        .apb_pready   (test_outputs.apb_pready),
        .apb_pslverr  (test_outputs.apb_pslverr),
        .scan_mode    (scan_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (test_outputs.scan_out)
    );

    reference_cfb u_reference (
        .clk          (clk),
        .rst_n        (rst_n),
        .probe_valid  (probe_valid),
        .probe_data   (probe_data),
        .probe_cavity (probe_cavity),
        .probe_turn   (probe_turn),
        .probe_gap    (probe_gap),
        .drive_valid  (reference_outputs.drive_valid),
        .drive_data   (reference_outputs.drive_data),
        .drive_cavity (reference_outputs.drive_cavity),
        .drive_turn   (reference_outputs.drive_turn),
        .drive_gap    (reference_outputs.drive_gap),
        .apb_pclk     (apb_pclk),
        .apb_presetn  (apb_presetn),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_paddr    (apb_paddr),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (reference_outputs.apb_prdata),
        .apb_pready   (reference_outputs.apb_pready),
        .apb_pslverr  (reference_outputs.apb_pslverr),
        .scan_mode    (scan_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (reference_outputs.scan_out)
    );

    assign {drive_valid, drive_data, drive_cavity, drive_turn, drive_gap,
            apb_prdata, apb_pready, apb_pslverr, scan_out} = test_outputs;

    // START
    // Flops without a reset power up unknown, so nothing is compared before both
    // reset pins have been low together.
    bit armed = 1'b0;

    always @(negedge clk) begin
        if (!rst_n && !apb_presetn)
            armed <= 1'b1;
    end

    // FAILURE
    bit failed = 1'b0;

    task automatic report(string message);
        failed = 1'b1;
        $display("LOCKSTEP FAIL: %s", message);
        $error("lockstep: %s", message);
        $finish;
    endtask

    // OUTPUTS
    // Each clocking block samples the values held just before its edge.
    longint cycles = 0;

    task automatic compare_field(string name, string edge_name, logic [31:0] test, logic [31:0] reference);
        if (test !== reference)
            report($sformatf("%s differs at %0.3f ns, before the %s: %h in the derivative, %h in revision B",
                             name, $realtime, edge_name, test, reference));
    endtask

    task automatic compare_outputs(string edge_name, outputs_t test, outputs_t reference);
        compare_field("drive_valid", edge_name, 32'(test.drive_valid), 32'(reference.drive_valid));
        compare_field("drive_data", edge_name, test.drive_data, reference.drive_data);
        compare_field("drive_cavity", edge_name, 32'(test.drive_cavity), 32'(reference.drive_cavity));
        compare_field("drive_turn", edge_name, 32'(test.drive_turn), 32'(reference.drive_turn));
        compare_field("drive_gap", edge_name, 32'(test.drive_gap), 32'(reference.drive_gap));
        compare_field("apb_prdata", edge_name, test.apb_prdata, reference.apb_prdata);
        compare_field("apb_pready", edge_name, 32'(test.apb_pready), 32'(reference.apb_pready));
        compare_field("apb_pslverr", edge_name, 32'(test.apb_pslverr), 32'(reference.apb_pslverr));
        compare_field("scan_out", edge_name, 32'(test.scan_out), 32'(reference.scan_out));
    endtask

    clocking clk_rise_cb @(posedge clk);
        input test_outputs, reference_outputs;
    endclocking

    clocking clk_fall_cb @(negedge clk);
        input test_outputs, reference_outputs;
    endclocking

    clocking apb_rise_cb @(posedge apb_pclk);
        input test_outputs, reference_outputs;
    endclocking

    clocking apb_fall_cb @(negedge apb_pclk);
        input test_outputs, reference_outputs;
    endclocking

    always @(clk_rise_cb) begin
        if (armed) begin
            cycles++;
            compare_outputs("rising edge of clk", clk_rise_cb.test_outputs, clk_rise_cb.reference_outputs);
        end
    end

    always @(clk_fall_cb) begin
        if (armed)
            compare_outputs("falling edge of clk", clk_fall_cb.test_outputs, clk_fall_cb.reference_outputs);
    end

    always @(apb_rise_cb) begin
        if (armed)
            compare_outputs("rising edge of apb_pclk", apb_rise_cb.test_outputs, apb_rise_cb.reference_outputs);
    end

    always @(apb_fall_cb) begin
        if (armed)
            compare_outputs("falling edge of apb_pclk", apb_fall_cb.test_outputs, apb_fall_cb.reference_outputs);
    end

    // MEMORIES
    localparam int MEMORIES = 7;

    longint memory_accesses [MEMORIES];
    bit     memory_failed [MEMORIES];

`define CFB_LOCKSTEP_MEMORY(index, path) \
    cfb_lockstep_memory #( \
        .NAME (`"path`") \
    ) u_memory_``index ( \
        .clk             (clk), \
        .armed           (armed), \
        .test_clk        (u_test.path.u_macro.clk0), \
        .test_port       ({u_test.path.u_macro.csb0, u_test.path.u_macro.web0, u_test.path.u_macro.wmask0, \
                           u_test.path.u_macro.addr0, u_test.path.u_macro.din0}), \
        .reference_clk   (u_reference.path.u_macro.clk0), \
        .reference_port  ({u_reference.path.u_macro.csb0, u_reference.path.u_macro.web0, \
                           u_reference.path.u_macro.wmask0, u_reference.path.u_macro.addr0, \
                           u_reference.path.u_macro.din0}), \
        .accesses        (memory_accesses[index]), \
        .failed          (memory_failed[index]) \
    );

    `CFB_LOCKSTEP_MEMORY(0, u_align.u_delay)
    `CFB_LOCKSTEP_MEMORY(1, u_lane[0].u_state_i)
    `CFB_LOCKSTEP_MEMORY(2, u_lane[0].u_state_q)
    `CFB_LOCKSTEP_MEMORY(3, u_lane[0].u_coef)
    `CFB_LOCKSTEP_MEMORY(4, u_lane[1].u_state_i)
    `CFB_LOCKSTEP_MEMORY(5, u_lane[1].u_state_q)
    `CFB_LOCKSTEP_MEMORY(6, u_lane[1].u_coef)

`undef CFB_LOCKSTEP_MEMORY

    // RESULT
    // A run that stops on a difference never gets here in Verilator, which ends
    // on the first $error, but other simulators go on to the final blocks.
    final begin
        longint accesses;
        bit     any_failed;

        accesses = 0;
        any_failed = failed;
        foreach (memory_accesses[index]) begin
            accesses += memory_accesses[index];
            any_failed |= memory_failed[index];
        end

        if (!any_failed) begin
            if (cycles == 0 || accesses == 0)
                $display("LOCKSTEP FAIL: nothing compared (%0d cycles, %0d memory accesses)", cycles, accesses);
            else
                $display("LOCKSTEP PASS: %0d cycles compared, %0d memory accesses compared", cycles, accesses);
        end
    end

endmodule

// Port 0 of one memory in both designs, at the wrapper's clock and at each macro's own.
module cfb_lockstep_memory #(
    parameter string NAME = "memory"
) (
    input  wire                clk,
    input  wire                armed,
    input  wire                test_clk,
    input  cfb_lockstep_port_t test_port,
    input  wire                reference_clk,
    input  cfb_lockstep_port_t reference_port,
    output longint             accesses,
    output bit                 failed
);

    initial begin
        accesses = 0;
        failed = 1'b0;
    end

    task automatic report(string pin, string detail, string test, string reference);
        string message;

        message = $sformatf("%s.%s differs at %0.3f ns%s: %s in the derivative, %s in revision B", NAME, pin,
                            $realtime, detail, test, reference);
        failed = 1'b1;
        $display("LOCKSTEP FAIL: %s", message);
        $error("lockstep: %s", message);
        $finish;
    endtask

    // PINS AT THE RISING EDGE OF CLK
    // din0 and wmask0 are compared on writes only. A read ignores them, and a
    // gated stage register that feeds din0 holds its last load where revision
    // B's register loads every cycle.
    clocking pins_cb @(posedge clk);
        input test_port, reference_port;
    endclocking

    always @(pins_cb) begin
        cfb_lockstep_port_t test;
        cfb_lockstep_port_t reference;

        test = pins_cb.test_port;
        reference = pins_cb.reference_port;
        if (armed) begin
            if (test.csb0 !== reference.csb0)
                report("csb0", "", $sformatf("%b", test.csb0), $sformatf("%b", reference.csb0));
            else if (reference.csb0 === 1'b0) begin
                accesses++;
                if (test.web0 !== reference.web0)
                    report("web0", "", $sformatf("%b", test.web0), $sformatf("%b", reference.web0));
                if (test.addr0 !== reference.addr0)
                    report("addr0", "", $sformatf("%h", test.addr0), $sformatf("%h", reference.addr0));
                if (reference.web0 === 1'b0 && test.din0 !== reference.din0)
                    report("din0", " on a write", $sformatf("%h", test.din0), $sformatf("%h", reference.din0));
                if (reference.web0 === 1'b0 && test.wmask0 !== reference.wmask0)
                    report("wmask0", " on a write", $sformatf("%h", test.wmask0), $sformatf("%h", reference.wmask0));
            end
        end
    end

    // ACCESSES TAKEN AT EACH MACRO'S CLOCK
    // A gate that stays closed in a selected cycle leaves the pins equal, so
    // the accesses that each macro takes at its own clk0 are counted from one
    // falling edge of clk to the next and compared there.
    clocking test_cb @(posedge test_clk);
        input test_port;
    endclocking

    clocking reference_cb @(posedge reference_clk);
        input reference_port;
    endclocking

    int                 test_taken = 0;
    int                 reference_taken = 0;
    cfb_lockstep_port_t test_last;
    cfb_lockstep_port_t reference_last;

    always @(test_cb) begin
        cfb_lockstep_port_t port;

        port = test_cb.test_port;
        if (port.csb0 === 1'b0) begin
            test_taken++;
            test_last = port;
        end
    end

    always @(reference_cb) begin
        cfb_lockstep_port_t port;

        port = reference_cb.reference_port;
        if (port.csb0 === 1'b0) begin
            reference_taken++;
            reference_last = port;
        end
    end

    always @(negedge clk) begin
        if (armed) begin
            if (test_taken != reference_taken)
                report("clk0", " in the accesses taken in the cycle", $sformatf("%0d", test_taken),
                       $sformatf("%0d", reference_taken));
            else if (reference_taken > 0) begin
                if (test_last.web0 !== reference_last.web0)
                    report("web0", " at clk0", $sformatf("%b", test_last.web0), $sformatf("%b", reference_last.web0));
                if (test_last.addr0 !== reference_last.addr0)
                    report("addr0", " at clk0", $sformatf("%h", test_last.addr0),
                           $sformatf("%h", reference_last.addr0));
                if (reference_last.web0 === 1'b0 && test_last.din0 !== reference_last.din0)
                    report("din0", " at clk0 on a write", $sformatf("%h", test_last.din0),
                           $sformatf("%h", reference_last.din0));
            end
        end
        test_taken = 0;
        reference_taken = 0;
    end

endmodule
