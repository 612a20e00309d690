// Link reset check: readers of the link's flops in another reset domain, and the first accesses after an APB reset.
`timescale 1ns/1ps
module cfb_link_reset_tb;

    localparam real CORE_HALF_NS = 6.6665;
    localparam real APB_HALF_NS  = 20.0;
    localparam real APB_PHASE_NS = 7.1;
    localparam real SKEW_NS      = 0.35;      // core reset before and after an APB edge
    localparam real CUT_NS       = 0.3;       // APB reset before and after the edge where a CLEAR acts
    localparam int  APB_TIMEOUT  = 64;

    localparam logic [11:0] ADDR_APPLY  = 12'h008;
    localparam logic [11:0] ADDR_STATUS = 12'h00C;
    localparam logic [11:0] ADDR_CLEAR  = 12'h010;
    localparam logic [11:0] ADDR_COEF_0 = 12'h400;   // bank 0, word 0
    localparam logic [11:0] ADDR_COEF_1 = 12'h600;   // bank 1, word 0

    localparam int STATUS_PENDING = 17;
    localparam int STATUS_READY   = 18;

    localparam logic [4:0]  STREAM_ERRORS = 5'b11001;   // MISMATCH, TURN and ORDER
    localparam logic [3:0]  PRESET_FLAGS  = 4'b1010;    // saturation flags, where LINK_FLAGS is defined
    localparam logic [31:0] OLD_WORD      = 32'h1357_2468;
    localparam logic [31:0] NEW_WORD      = 32'h0246_1357;

    // Accesses and APB synchronizers of the cases
    localparam int KIND_COEF  = 0;
    localparam int KIND_CLEAR = 1;
    localparam int KIND_APPLY = 2;
    localparam int NONE_LATE  = -1;
    localparam int APB_SYNCS  = 2;

    // PORTS
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        apb_pclk = 1'b0;
    logic        apb_presetn = 1'b1;
    logic        probe_valid = 1'b0;
    logic [1:0]  probe_cavity = '0;
    logic        probe_turn = 1'b0;
    logic        probe_gap = 1'b0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire         drive_valid;
    wire  [31:0] drive_data;
    wire  [1:0]  drive_cavity;
    wire         drive_turn;
    wire         drive_gap;
    wire  [8:0]  scan_out;

    cfb dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .probe_valid  (probe_valid),
        .probe_data   (32'd0),
        .probe_cavity (probe_cavity),
        .probe_turn   (probe_turn),
        .probe_gap    (probe_gap),
        .drive_valid  (drive_valid),
        .drive_data   (drive_data),
        .drive_cavity (drive_cavity),
        .drive_turn   (drive_turn),
        .drive_gap    (drive_gap),
        .apb_pclk     (apb_pclk),
        .apb_presetn  (apb_presetn),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_paddr    (apb_paddr),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .scan_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (9'd0),
        .scan_out     (scan_out)
    );

    // CLOCKS
    int apb_edge = 0;                         // rising edges of apb_pclk since time 0

    initial begin : core_clock
        forever begin
            #(CORE_HALF_NS);
            clk = ~clk;
        end
    end

    initial begin : apb_clock
        #(APB_PHASE_NS);
        forever begin
            apb_edge = apb_edge + 1;
            apb_pclk = 1'b1;
            #(APB_HALF_NS);
            apb_pclk = 1'b0;
            #(APB_HALF_NS);
        end
    end

    // The register file leaves reset on the edge that sets the second stage.
    int release_edge = 0;

    always @(posedge dut.u_apb_reset.stage2)
        release_edge = apb_edge;

    // RESULTS
    int error_count = 0;
    int case_count = 0;
    int late_count [0:APB_SYNCS-1] = '{0, 0};
    int reader_cuts [0:1] = '{0, 0};          // core resets that met a waiting read, by held reader
    int refusal_cuts = 0;                     // core resets that met the acknowledgement of a refusal
    int invent_cuts = 0;                      // skewed APB resets with both toggles of the link at 1

    function automatic void report_error(string message);
        error_count++;
        if (error_count <= 20)
            $display("LINK ERROR at APB edge %0d: %s", apb_edge, message);
    endfunction

    initial begin : watchdog
        #(20_000_000);
        $display("LINK FAIL: watchdog");
        $fatal(1, "watchdog");
    end

    // APB ACCESSES
    logic        access_done;
    logic        access_error;
    logic [31:0] access_data;

    // The access phase begins with the falling edge after rising edge access_edge - 1, so
    // that access_edge is the first rising edge that can end it. An access_edge of 0 takes
    // the next falling edge for the setup phase.
    task automatic apb_access_at(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                 input int access_edge);
        int waits;
        access_done = 1'b0;
        do
            @(negedge apb_pclk);
        while (apb_edge < access_edge - 2);
        if (access_edge > 0 && apb_edge != access_edge - 2)
            report_error($sformatf("bench: access to %h cannot end on edge %0d", address, access_edge));
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = wdata;
        @(negedge apb_pclk);
        apb_penable = 1'b1;
        waits = 0;
        forever begin
            #(APB_HALF_NS - 2.0);
            if (apb_pready === 1'b1)
                break;
            waits++;
            if (waits > APB_TIMEOUT) begin
                report_error($sformatf("access to %h never ended", address));
                break;
            end
            @(negedge apb_pclk);
        end
        access_error = apb_pslverr;
        access_data = apb_prdata;
        @(posedge apb_pclk);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        access_done = 1'b1;
    endtask

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata);
        apb_access_at(write, address, wdata, 0);
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
        apb_access(1'b0, address, '0);
        if (access_error !== 1'b0)
            report_error($sformatf("read of %h ended with PSLVERR", address));
        value = access_data;
    endtask

    task automatic wait_core_ready();
        logic [31:0] status;
        for (int tries = 0; tries < 200; tries++) begin
            reg_read(ADDR_STATUS, status);
            if (status[STATUS_READY] === 1'b1)
                return;
        end
        report_error("CORE_READY never rose");
    endtask

    task automatic power_on();
        repeat (4)
            @(posedge apb_pclk);
        @(negedge clk);
        rst_n = 1'b0;
        apb_presetn = 1'b0;
        repeat (4)
            @(negedge apb_pclk);
        rst_n = 1'b1;
        apb_presetn = 1'b1;
        wait_core_ready();
    endtask

    // PROBE STREAM
    task automatic probe_frame(logic turn, logic [3:0] gap);
        for (int cavity = 0; cavity < 4; cavity++) begin
            @(negedge clk);
            probe_valid = 1'b1;
            probe_cavity = 2'(cavity);
            probe_turn = turn;
            probe_gap = gap[cavity];
        end
        @(negedge clk);
        probe_valid = 1'b0;
        probe_turn = 1'b0;
        probe_gap = 1'b0;
    endtask

    // The receiver starts from a turn-marked frame. A lone cavity 2 beat then sets ORDER,
    // and a second turn-marked frame sets TURN, with MISMATCH from its cavity 1 gap bit.
    task automatic set_stream_errors();
        logic [31:0] status;
        probe_frame(1'b1, 4'b0000);
        @(negedge clk);
        probe_valid = 1'b1;
        probe_cavity = 2'd2;
        @(negedge clk);
        probe_valid = 1'b0;
        probe_frame(1'b1, 4'b0010);
        repeat (4)
            @(posedge apb_pclk);
        reg_read(ADDR_STATUS, status);
        if (status[4:0] !== STREAM_ERRORS)
            report_error($sformatf("bench: STATUS %h after the probe stream, sticky errors %b expected",
                                   status, STREAM_ERRORS));
    endtask

    // LATE SYNCHRONIZER
    // Holding the first stage at 0 across the first edge after the rise makes that
    // synchronizer leave reset one edge late, as one whose first stage went metastable.
    function automatic logic sync_input(int sync);
        return (sync == 0) ? dut.u_apb_reset.reset_n_in : dut.u_apb_link_reset.reset_n_in;
    endfunction

    task automatic hold_first_stage(int sync);
        if (sync == 0)
            force dut.u_apb_reset.stage1 = 1'b0;
        else
            force dut.u_apb_link_reset.stage1 = 1'b0;
    endtask

    task automatic release_first_stages();
        release dut.u_apb_reset.stage1;
        release dut.u_apb_link_reset.stage1;
    endtask

    // CASES
    // apb_presetn alone. The synchronizer named by late resolves one edge after the others,
    // if it takes part in the rise. An access whose access phase can first end on the
    // register file's release edge R must be refused with no effect, and one that can first
    // end on R + 1 must be served.
    function automatic string kind_name(int kind);
        case (kind)
            KIND_COEF:  return "coefficient write";
            KIND_CLEAR: return "CLEAR";
            default:    return "APPLY";
        endcase
    endfunction

    task automatic release_case(int late, int kind, int offset);
        logic [31:0] status;
        logic [31:0] word;
        int first_edge;
        int expected_release;
        int access_edge;
        bit takes_part;
        string what;

        power_on();
        apb_access(1'b1, ADDR_COEF_1, OLD_WORD);
        if (access_error !== 1'b0)
            report_error("bench: coefficient write before the reset ended with PSLVERR");
        if (kind == KIND_CLEAR)
            set_stream_errors();

        @(negedge apb_pclk);
        apb_presetn = 1'b0;
        first_edge = apb_edge + 4;
        #1;
        takes_part = (late != NONE_LATE) && (sync_input(late) === 1'b0);
        if (takes_part)
            late_count[late]++;
        expected_release = first_edge + 1 + ((takes_part && late == 0) ? 1 : 0);
        access_edge = expected_release + offset;
        what = $sformatf("%s ending on R + %0d with %s late", kind_name(kind), offset,
                         !takes_part ? "no synchronizer" : (late == 0) ? "u_apb_reset" : "u_apb_link_reset");

        fork
            begin
                repeat (3)
                    @(negedge apb_pclk);
                apb_presetn = 1'b1;
                if (takes_part)
                    hold_first_stage(late);
                @(posedge apb_pclk);
                #1;
                release_first_stages();
            end
            case (kind)
                KIND_COEF:  apb_access_at(1'b1, ADDR_COEF_1, NEW_WORD, access_edge);
                KIND_CLEAR: apb_access_at(1'b1, ADDR_CLEAR, 32'h1, access_edge);
                default:    apb_access_at(1'b1, ADDR_APPLY, 32'h1, access_edge);
            endcase
        join
        case_count++;
        repeat (3)
            @(posedge apb_pclk);
        if (release_edge != expected_release)
            report_error($sformatf("bench: %s: the register file left reset on edge %0d, not %0d", what,
                                   release_edge, expected_release));

        // refused without effect on R, served on R + 1
        if (offset == 0 && access_error !== 1'b1)
            report_error($sformatf("%s: ended without PSLVERR", what));
        if (offset == 1 && access_error !== 1'b0)
            report_error($sformatf("%s: ended with PSLVERR", what));
        case (kind)
            KIND_COEF: begin
                reg_read(ADDR_COEF_1, word);
                if (word !== ((offset == 1) ? NEW_WORD : OLD_WORD))
                    report_error($sformatf("%s: coefficient reads %h", what, word));
            end
            KIND_CLEAR: begin
                reg_read(ADDR_STATUS, status);
                if (status[4:0] !== ((offset == 1) ? 5'd0 : STREAM_ERRORS))
                    report_error($sformatf("%s: sticky errors %b", what, status[4:0]));
            end
            default: begin
                reg_read(ADDR_STATUS, status);
                if (status[STATUS_PENDING] !== ((offset == 1) ? 1'b1 : 1'b0))
                    report_error($sformatf("%s: APPLY_PENDING %b", what, status[STATUS_PENDING]));
            end
        endcase
    endtask

    // CORE RESET UNDER A WAITING READ
    // rst_n alone while a coefficient read waits for the core, after a read that ended
    // without error. busy_held takes the reset just before an APB edge and one of its
    // readers (result_ready or result_error) just after it, so that reader still sees the
    // old busy at that edge. The read must end with PSLVERR.
    logic held_reader;                        // static, as a force cannot name an automatic variable

    task automatic reader_case(int edge_count, bit hold_ready);
        string reader;
        bit cut;

        cut = 1'b0;
        reader = hold_ready ? "result_ready" : "result_error";
        power_on();
        apb_access(1'b1, ADDR_COEF_1, OLD_WORD);
        apb_access(1'b1, ADDR_COEF_1 + 12'h4, NEW_WORD);
        apb_access(1'b0, ADDR_COEF_1, '0);
        if (access_error !== 1'b0 || access_data !== OLD_WORD)
            report_error($sformatf("bench: coefficient read gave %h, PSLVERR %b", access_data, access_error));

        fork
            apb_access(1'b0, ADDR_COEF_1 + 12'h4, '0);
            begin
                repeat (edge_count + 2)
                    @(posedge apb_pclk);
                #(APB_HALF_NS * 2.0 - SKEW_NS);
                if (!access_done && apb_pready === 1'b0 && dut.u_regs.waiting === 1'b1
                    && dut.u_regs.u_link.busy_held === 1'b1) begin
                    cut = 1'b1;
                    force dut.u_regs.u_link.busy_held = 1'b0;
                    if (hold_ready) begin
                        held_reader = dut.u_regs.result_ready;
                        force dut.u_regs.result_ready = held_reader;
                    end else begin
                        held_reader = dut.u_regs.result_error;
                        force dut.u_regs.result_error = held_reader;
                    end
                    #(2.0 * SKEW_NS);
                    rst_n = 1'b0;
                    #1;
                    release dut.u_regs.u_link.busy_held;
                    release dut.u_regs.result_ready;
                    release dut.u_regs.result_error;
                end
            end
        join

        if (cut) begin
            case_count++;
            reader_cuts[hold_ready]++;
            if (access_error !== 1'b1)
                report_error($sformatf("core reset %0d APB edges into the read with %s a cycle late: coefficient read ended without PSLVERR, data %h%s",
                                       edge_count, reader, access_data,
                                       access_data === OLD_WORD ? " (the word of the read before)" : ""));
        end
        repeat (4)
            @(negedge apb_pclk);
        rst_n = 1'b1;
        wait_core_ready();
    endtask

    // CORE RESET AFTER A REFUSAL'S ACKNOWLEDGEMENT
    // rst_n alone around the APB edge E + 1 after the edge E where the acknowledgement of a
    // refused coefficient write (bank 0, the active bank) reaches done_held, the edge where
    // result_error takes the core's answer. The core end's link reset reaches its flops
    // SKEW_NS before E + 1 and the APB end's SKEW_NS after it, as with a skew between the two
    // reset trees; the other two passes lower rst_n wholly before or wholly after the edge.
    // The reset came while apb_pready was low, and the core refused the write, so every pass
    // must end with PSLVERR, and bank 0 must keep its word.
    localparam int CUT_SKEWED = 0;
    localparam int CUT_BEFORE = 1;
    localparam int CUT_AFTER  = 2;

    task automatic refusal_case(int cut_kind);
        logic [31:0] word;
        string what;
        bit cut;

        cut = 1'b0;
        what = (cut_kind == CUT_SKEWED) ? "core end's link reset before edge E + 1 and the APB end's after it"
             : (cut_kind == CUT_BEFORE) ? "rst_n before edge E + 1" : "rst_n after edge E + 1";
        power_on();
        fork
            apb_access(1'b1, ADDR_COEF_0, NEW_WORD);
            begin
                @(posedge dut.u_regs.u_link.done_held);
                #(APB_HALF_NS * 2.0 - SKEW_NS - 0.01);
                if (!access_done && apb_pready === 1'b0 && dut.u_regs.waiting === 1'b1
                    && dut.u_regs.result_ready === 1'b0 && dut.u_regs.u_link.done_held === 1'b1) begin
                    cut = 1'b1;
                    case (cut_kind)
                        CUT_SKEWED: begin
                            force dut.core_link_reset_n = 1'b0;
                            #(2.0 * SKEW_NS);
                            rst_n = 1'b0;
                            #1;
                            release dut.core_link_reset_n;
                        end
                        CUT_BEFORE: rst_n = 1'b0;
                        default: begin
                            #(2.0 * SKEW_NS);
                            rst_n = 1'b0;
                        end
                    endcase
                end
            end
        join

        if (cut) begin
            case_count++;
            refusal_cuts++;
            if (access_error !== 1'b1)
                report_error($sformatf("refused coefficient write with the %s: ended without PSLVERR", what));
        end else begin
            report_error($sformatf("bench: the refused coefficient write never waited at the acknowledgement (%s)", what));
        end
        repeat (4)
            @(negedge apb_pclk);
        rst_n = 1'b1;
        wait_core_ready();
        reg_read(ADDR_COEF_0, word);
        if (word === NEW_WORD)
            report_error($sformatf("refused coefficient write with the %s: bank 0 took the word", what));
    endtask

    // APB RESET AT A CLEAR
    // apb_presetn alone, CUT_NS before or after the core edge where a CLEAR acts. A skewed
    // reset can give each sticky error the outcome of either pass, so the two passes must
    // agree in all but one bit at most, or a real reset could clear some errors and keep
    // the others.
    task automatic clear_cut_pass(bit early, output logic [4:0] sticky);
        logic [31:0] status;

        power_on();
        set_stream_errors();
        fork
            apb_access(1'b1, ADDR_CLEAR, 32'h1);
            begin
                @(posedge dut.u_regs.accepted);
                #(CORE_HALF_NS * 2.0 + (early ? -CUT_NS : CUT_NS));
                apb_presetn = 1'b0;
            end
        join
        repeat (3)
            @(negedge apb_pclk);
        apb_presetn = 1'b1;
        repeat (3)
            @(posedge apb_pclk);

        reg_read(ADDR_STATUS, status);
        sticky = status[4:0];
        if (sticky !== STREAM_ERRORS && sticky !== 5'd0)
            report_error($sformatf("APB reset %s a CLEAR's act: sticky errors %b, neither all kept nor all cleared",
                                   early ? "just before" : "just after", sticky));
    endtask

    task automatic clear_cut_case();
        logic [4:0] early_sticky;
        logic [4:0] late_sticky;

        clear_cut_pass(1'b1, early_sticky);
        clear_cut_pass(1'b0, late_sticky);
        case_count += 2;
        if ($countones(early_sticky ^ late_sticky) >= 2)
            report_error($sformatf("APB reset at a CLEAR's act edge: sticky errors %b before it and %b after it, so a skewed reset can clear some and keep others",
                                   early_sticky, late_sticky));
    endtask

    // APB RESET AT THE MIDDLE OF A CLEAR'S CYCLE K
    // The core takes a CLEAR from accepted at the falling edge of clk in the middle of cycle K.
    // An APB reset CUT_NS before that edge cancels the CLEAR, and one CUT_NS after it lets the
    // CLEAR act at the end of K; either way on every sticky error.
    task automatic clear_take_pass(bit early);
        logic [31:0] status;
        logic [4:0]  expected;

        expected = early ? STREAM_ERRORS : 5'd0;
        power_on();
        set_stream_errors();
        fork
            apb_access(1'b1, ADDR_CLEAR, 32'h1);
            begin
                @(posedge dut.u_regs.accepted);
                #(CORE_HALF_NS + (early ? -CUT_NS : CUT_NS));
                apb_presetn = 1'b0;
            end
        join
        repeat (3)
            @(negedge apb_pclk);
        apb_presetn = 1'b1;
        repeat (3)
            @(posedge apb_pclk);
        case_count++;

        reg_read(ADDR_STATUS, status);
        if (status[4:0] !== expected)
            report_error($sformatf("APB reset %s the falling edge in a CLEAR's cycle K: sticky errors %b, %b expected",
                                   early ? "just before" : "just after", status[4:0], expected));
    endtask

    // APB RESET ALONE WITH BOTH TOGGLES AT 1
    // After one CLEAR the link rests with request_toggle, the request synchronizer and
    // acknowledge_toggle at 1, held_op still CLEAR and accepted at 0. The stream then sets the
    // errors again, and apb_presetn falls alone with the link idle. The core end's link reset
    // reaches one flop (acknowledge_toggle, or the request synchronizer's second stage)
    // SKEW_NS before a rising edge E of clk and the other core-end flops SKEW_NS after it, so
    // that the link decodes a request at E; the control pass lowers them all at once. No
    // request was made, so every pass must keep the sticky errors, and on revision B's RTL
    // (LINK_FLAGS) the saturation flags.
    localparam int EARLY_NONE        = 0;
    localparam int EARLY_ACKNOWLEDGE = 1;
    localparam int EARLY_REQUEST     = 2;

    task automatic invent_case(int early);
        logic [31:0] status;
        string what;

        what = (early == EARLY_ACKNOWLEDGE) ? "acknowledge_toggle before edge E and the other core-end flops after it"
             : (early == EARLY_REQUEST) ? "the request synchronizer's second stage before edge E and the other core-end flops after it"
             : "every core-end flop at once";
        power_on();
        apb_access(1'b1, ADDR_CLEAR, 32'h1);
        if (access_error !== 1'b0)
            report_error("bench: CLEAR before the APB reset ended with PSLVERR");
        set_stream_errors();
`ifdef LINK_FLAGS
        force dut.u_regs.saturation_flag = PRESET_FLAGS;
        @(posedge clk);
        #1;
        release dut.u_regs.saturation_flag;
`endif
        repeat (4)
            @(posedge clk);
        if (dut.u_regs.u_link.request_toggle !== 1'b1 || dut.u_regs.u_link.u_request_sync.stage2 !== 1'b1
            || dut.u_regs.u_link.acknowledge_toggle !== 1'b1 || dut.u_regs.accepted !== 1'b0)
            report_error($sformatf("bench: the link does not rest with both toggles at 1 (%s)", what));

        #(CORE_HALF_NS * 2.0 - SKEW_NS);
        case (early)
            EARLY_ACKNOWLEDGE: force dut.u_regs.u_link.acknowledge_toggle = 1'b0;
            EARLY_REQUEST:     force dut.u_regs.u_link.u_request_sync.stage2 = 1'b0;
            default: ;
        endcase
        if (early != EARLY_NONE)
            #(2.0 * SKEW_NS);
        apb_presetn = 1'b0;
        #1;
        release dut.u_regs.u_link.acknowledge_toggle;
        release dut.u_regs.u_link.u_request_sync.stage2;
        repeat (3)
            @(negedge apb_pclk);
        apb_presetn = 1'b1;
        repeat (3)
            @(posedge apb_pclk);
        case_count++;
        invent_cuts++;

        reg_read(ADDR_STATUS, status);
        if (status[4:0] !== STREAM_ERRORS)
            report_error($sformatf("APB reset alone with %s: sticky errors %b, %b expected",
                                   what, status[4:0], STREAM_ERRORS));
`ifdef LINK_FLAGS
        if (status[11:8] !== PRESET_FLAGS)
            report_error($sformatf("APB reset alone with %s: saturation flags %b, %b expected",
                                   what, status[11:8], PRESET_FLAGS));
`endif
    endtask

    // MAIN
    initial begin : main
        for (int late = NONE_LATE; late < APB_SYNCS; late++)
            for (int kind = KIND_COEF; kind <= KIND_APPLY; kind++)
                for (int offset = 0; offset < 2; offset++)
                    release_case(late, kind, offset);
        if (late_count[0] == 0)
            report_error("bench: the register file's synchronizer never took part in an APB reset");

        for (int edge_count = 0; edge_count < 10; edge_count++) begin
            reader_case(edge_count, 1'b0);
            reader_case(edge_count, 1'b1);
        end
        if (reader_cuts[0] == 0)
            report_error("bench: no core reset met a waiting coefficient read with result_error held");
        if (reader_cuts[1] == 0)
            report_error("bench: no core reset met a waiting coefficient read with result_ready held");

        for (int cut_kind = CUT_SKEWED; cut_kind <= CUT_AFTER; cut_kind++)
            refusal_case(cut_kind);

        clear_cut_case();
        clear_take_pass(1'b1);
        clear_take_pass(1'b0);

        for (int early = EARLY_NONE; early <= EARLY_REQUEST; early++)
            invent_case(early);

        $display("%0d cases, %0d with u_apb_reset late, %0d with u_apb_link_reset late, %0d and %0d core resets under a read with result_error and result_ready held, %0d at a refusal's acknowledgement, %0d APB resets with both toggles at 1, %0d errors",
                 case_count, late_count[0], late_count[1], reader_cuts[0], reader_cuts[1], refusal_cuts, invent_cuts, error_count);
        if (error_count == 0) begin
            $display("LINK PASS");
        end else begin
            $display("LINK FAIL");
            $error("link reset check failed");
        end
        $finish;
    end

endmodule
