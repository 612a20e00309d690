// Wrapper that runs the merged-memory derivative and revision B side by side under the bench.
`timescale 1ns/1ps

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

    localparam int QUEUE_DEPTH = 6;

    // DESIGNS
    wire outputs_t test_outputs;
    wire outputs_t reference_outputs;

    merged_cfb u_test (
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
    bit     armed = 1'b0;
    longint cycle = 0;        // rising edges of clk since time 0, as the bench counts them
    longint compared = 0;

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
    task automatic compare_field(string name, string edge_name, logic [31:0] test, logic [31:0] reference);
        if (test !== reference)
            report($sformatf("%s differs at %0.3f ns in cycle %0d, before the %s: %h in the derivative, %h in revision B",
                             name, $realtime, cycle, edge_name, test, reference));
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
        cycle++;
        if (armed) begin
            compared++;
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

    // WRITE QUEUE AND HOST SERVES
    // Taken from the derivative's hierarchy in the middle of each cycle, for the summary only.
    int queue_greatest = 0;
    int serves = 0;

    always @(negedge clk) begin
        int count;
        if (armed) begin
            count = int'(u_test.u_lane[0].u_memory.queue_count);
            if (int'(u_test.u_lane[1].u_memory.queue_count) > count)
                count = int'(u_test.u_lane[1].u_memory.queue_count);
            if (int'(u_test.u_lane[2].u_memory.queue_count) > count)
                count = int'(u_test.u_lane[2].u_memory.queue_count);
            if (count > queue_greatest)
                queue_greatest = count;
            serves += int'(u_test.u_lane[0].host_serve) + int'(u_test.u_lane[1].host_serve)
                      + int'(u_test.u_lane[2].host_serve);
        end
    end

    // RESULT
    // A run that stops on a difference never gets here in Verilator, which ends
    // on the first $error, but other simulators go on to the final blocks.
    final begin
        if (!failed) begin
            if (compared == 0)
                $display("LOCKSTEP FAIL: nothing compared");
            else
                $display("LOCKSTEP PASS: %0d cycles compared, %0d register file serves, write queue at most %0d of %0d words",
                         compared, serves, queue_greatest, QUEUE_DEPTH);
        end
    end

endmodule
