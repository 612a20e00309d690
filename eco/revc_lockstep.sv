// Wrapper that runs revision C and revision B side by side under revision B's bench.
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

    typedef struct packed {
        logic        apb_presetn;
        logic        apb_psel;
        logic        apb_penable;
        logic        apb_pwrite;
        logic [11:0] apb_paddr;
        logic [31:0] apb_pwdata;
    } apb_inputs_t;

    // DESIGNS
    wire outputs_t    test_outputs;
    wire outputs_t    reference_outputs;
    wire apb_inputs_t apb_inputs = {apb_presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata};

    revc_cfb u_test (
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

    // The bench sees revision B, since its register run reads back the ones that it
    // wrote to CONFIG's reserved bits as 0. Revision C is held to it below.
    assign {drive_valid, drive_data, drive_cavity, drive_turn, drive_gap,
            apb_prdata, apb_pready, apb_pslverr, scan_out} = reference_outputs;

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

    // INTERLOCK AS WRITTEN
    // CONFIG writes that the register file accepts, seen at the pins and kept at the
    // rising edge of apb_pclk below. An APB reset clears INTERLOCK at once.
    localparam logic [9:0] WORD_CONFIG = 10'h001;

    logic interlock_written = 1'b0;

    always @(negedge apb_presetn)
        interlock_written = 1'b0;

    function automatic void note_config_write(apb_inputs_t apb, outputs_t reference);
        if (!apb.apb_presetn)
            interlock_written = 1'b0;
        else if (apb.apb_psel && apb.apb_penable && apb.apb_pwrite && apb.apb_paddr[11:2] == WORD_CONFIG
                 && reference.apb_pready === 1'b1 && reference.apb_pslverr === 1'b0)
            interlock_written = apb.apb_pwdata[31];
    endfunction

    // CYCLE HISTORY
    // For the cycles of the last few clk periods: INTERLOCK as written, and whether
    // revision B's core held a sticky error, each taken in the middle of the cycle.
    localparam int HISTORY = 16;

    longint cycles = 0;
    bit     written_seen [HISTORY];
    bit     error_seen [HISTORY];

    always @(negedge clk) begin
        written_seen[cycles % HISTORY] = interlock_written;
        error_seen[cycles % HISTORY] = |u_reference.u_regs.sticky_error;
    end

    // INTERLOCK written 1 in cycle r or up to five cycles before it, to cover the synchronizer
    function automatic bit written_before(longint decision);
        bit written;
        written = 1'b0;
        for (longint at = decision - 5; at <= decision; at++)
            if (at >= 0)
                written |= written_seen[at % HISTORY];
        return written;
    endfunction

    // ALLOWED DIFFERENCES
    // Two differences have names and counts, and anything else fails:
    //   config_readback  CONFIG[31] reads back the 1 written to it, where revision B reads 0
    //   held_frame       a drive frame that revision B sends and revision C holds, all four
    //                    beats, decided with INTERLOCK written 1 and an error set
    int  config_readbacks = 0;
    int  held_frames = 0;
    int  held_beats = 0;                      // beats of the held frame seen so far
    bit  held_now = 1'b0;                     // this cycle's drive beat is one of them

    function automatic bit config_readback(apb_inputs_t apb, outputs_t test, outputs_t reference);
        return (test.apb_prdata ^ reference.apb_prdata) == 32'h8000_0000 && test.apb_prdata[31] === 1'b1
               && !apb.apb_pwrite && apb.apb_paddr[11:2] == WORD_CONFIG && interlock_written;
    endfunction

    // OUTPUTS
    // Each clocking block samples the values held just before its edge. The drive
    // outputs change only on clk, so they are compared at its edges, and the frame
    // count is kept at the falling edge, in the middle of each cycle.
    task automatic compare_field(string name, string edge_name, logic [31:0] test, logic [31:0] reference);
        if (test !== reference)
            report($sformatf("%s differs at %0.3f ns, before the %s: %h in revision C, %h in revision B",
                             name, $realtime, edge_name, test, reference));
    endtask

    task automatic compare_drive(string edge_name, outputs_t test, outputs_t reference);
        compare_field("drive_valid", edge_name, 32'(test.drive_valid), 32'(reference.drive_valid));
        compare_field("drive_data", edge_name, test.drive_data, reference.drive_data);
        compare_field("drive_cavity", edge_name, 32'(test.drive_cavity), 32'(reference.drive_cavity));
        compare_field("drive_turn", edge_name, 32'(test.drive_turn), 32'(reference.drive_turn));
        compare_field("drive_gap", edge_name, 32'(test.drive_gap), 32'(reference.drive_gap));
    endtask

    task automatic compare_apb(string edge_name, apb_inputs_t apb, outputs_t test, outputs_t reference);
        if (!config_readback(apb, test, reference))
            compare_field("apb_prdata", edge_name, test.apb_prdata, reference.apb_prdata);
        compare_field("apb_pready", edge_name, 32'(test.apb_pready), 32'(reference.apb_pready));
        compare_field("apb_pslverr", edge_name, 32'(test.apb_pslverr), 32'(reference.apb_pslverr));
        compare_field("scan_out", edge_name, 32'(test.scan_out), 32'(reference.scan_out));
    endtask

    localparam string HELD_TEXT = "drive_valid 0 in revision C, 1 in revision B";

    function automatic string beat_text(outputs_t outputs);
        return $sformatf("valid %b cavity %0d data %h", outputs.drive_valid, outputs.drive_cavity, outputs.drive_data);
    endfunction

    // A beat that differs must be the next beat of a frame that revision C holds whole.
    task automatic judge_drive(outputs_t test, outputs_t reference);
        bit same;
        same = {test.drive_valid, test.drive_data, test.drive_cavity, test.drive_turn, test.drive_gap}
               === {reference.drive_valid, reference.drive_data, reference.drive_cavity, reference.drive_turn,
                    reference.drive_gap};
        held_now = 1'b0;
        if (same) begin
            if (held_beats != 0)
                report($sformatf("drive frame held for %0d beats only, at %0.3f ns (cycle %0d)", held_beats,
                                 $realtime, cycles));
            return;
        end
        if ({test.drive_valid, test.drive_data, test.drive_cavity, test.drive_turn, test.drive_gap} !== '0
            || reference.drive_valid !== 1'b1 || reference.drive_cavity != 2'(held_beats))
            report($sformatf("drive differs at %0.3f ns (cycle %0d): %s in revision C, %s in revision B",
                             $realtime, cycles, beat_text(test), beat_text(reference)));
        else if (held_beats == 0 && !written_before(cycles - 3))
            report($sformatf("drive frame held at %0.3f ns (cycle %0d) with INTERLOCK not written 1: %s",
                             $realtime, cycles, HELD_TEXT));
        else if (held_beats == 0 && !error_seen[(cycles - 3) % HISTORY])
            report($sformatf("drive frame held at %0.3f ns (cycle %0d) with no error set in its decision cycle: %s",
                             $realtime, cycles, HELD_TEXT));
        held_now = 1'b1;
        held_beats++;
        if (held_beats == 4) begin
            held_frames++;
            held_beats = 0;
            $display("lockstep: held_frame %0d, drive frame from cycle %0d held with INTERLOCK written 1", held_frames,
                     cycles - 3);
        end
    endtask

    clocking clk_rise_cb @(posedge clk);
        input test_outputs, reference_outputs, apb_inputs;
    endclocking

    clocking clk_fall_cb @(negedge clk);
        input test_outputs, reference_outputs, apb_inputs;
    endclocking

    clocking apb_rise_cb @(posedge apb_pclk);
        input test_outputs, reference_outputs, apb_inputs;
    endclocking

    clocking apb_fall_cb @(negedge apb_pclk);
        input test_outputs, reference_outputs, apb_inputs;
    endclocking

    // The rising edge samples the cycle that the last falling edge judged.
    always @(clk_rise_cb) begin
        if (armed) begin
            if (!held_now)
                compare_drive("rising edge of clk", clk_rise_cb.test_outputs, clk_rise_cb.reference_outputs);
            compare_apb("rising edge of clk", clk_rise_cb.apb_inputs, clk_rise_cb.test_outputs,
                        clk_rise_cb.reference_outputs);
            cycles++;
        end
    end

    always @(clk_fall_cb) begin
        if (armed) begin
            judge_drive(clk_fall_cb.test_outputs, clk_fall_cb.reference_outputs);
            compare_apb("falling edge of clk", clk_fall_cb.apb_inputs, clk_fall_cb.test_outputs,
                        clk_fall_cb.reference_outputs);
        end
    end

    // An access that ends with a CONFIG[31] difference is counted once.
    always @(apb_rise_cb) begin
        if (armed) begin
            compare_apb("rising edge of apb_pclk", apb_rise_cb.apb_inputs, apb_rise_cb.test_outputs,
                        apb_rise_cb.reference_outputs);
            if (apb_rise_cb.apb_inputs.apb_psel && apb_rise_cb.apb_inputs.apb_penable
                && apb_rise_cb.reference_outputs.apb_pready === 1'b1
                && apb_rise_cb.test_outputs.apb_prdata !== apb_rise_cb.reference_outputs.apb_prdata) begin
                config_readbacks++;
                $display("lockstep: config_readback %0d, CONFIG read as %h in revision C, %h in revision B",
                         config_readbacks, apb_rise_cb.test_outputs.apb_prdata,
                         apb_rise_cb.reference_outputs.apb_prdata);
            end
        end
        note_config_write(apb_rise_cb.apb_inputs, apb_rise_cb.reference_outputs);
    end

    always @(apb_fall_cb) begin
        if (armed)
            compare_apb("falling edge of apb_pclk", apb_fall_cb.apb_inputs, apb_fall_cb.test_outputs,
                        apb_fall_cb.reference_outputs);
    end

    // RESULT
    // A run that stops on a difference never gets here in Verilator, which ends on
    // the first $error.
    final begin
        if (!failed) begin
            if (cycles == 0)
                $display("LOCKSTEP FAIL: nothing compared");
            else
                $display("LOCKSTEP PASS: %0d cycles compared, allowed differences: config_readback %0d, held_frame %0d",
                         cycles, config_readbacks, held_frames);
        end
    end

endmodule
