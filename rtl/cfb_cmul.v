// Two-stage complex multiplier, 18-bit data by 16-bit Q2.14 weight, rounded and saturated to 18 bits.
module cfb_cmul (
    input  wire               clk,
    input  wire signed [17:0] x_i,
    input  wire signed [17:0] x_q,
    input  wire signed [15:0] w_i,
    input  wire signed [15:0] w_q,
    output reg  signed [17:0] p_i,   // valid two cycles after the operands
    output reg  signed [17:0] p_q
);

    // Sign-extension constants of the 16 Booth rows of each sum, plus 2^13 for rounding, modulo 2^35.
    localparam [34:0] ROW_CONSTANT = 35'h2_AAB0_2000;

    // BOOTH RECODING
    // Radix-4 digits of each weight, d_k = -2*w[2k+1] + w[2k] + w[2k-1].
    wire [16:0] w_i_padded = {w_i, 1'b0};
    wire [16:0] w_q_padded = {w_q, 1'b0};

    reg [7:0] i_one;
    reg [7:0] i_two;
    reg [7:0] i_neg;
    reg [7:0] q_one;
    reg [7:0] q_two;
    reg [7:0] q_neg;

    integer digit;

    always @(*) begin
        for (digit = 0; digit < 8; digit = digit + 1) begin
            i_one[digit] = w_i_padded[2*digit+1] ^ w_i_padded[2*digit];
            i_two[digit] = (w_i_padded[2*digit+2] & ~w_i_padded[2*digit+1] & ~w_i_padded[2*digit])
                         | (~w_i_padded[2*digit+2] & w_i_padded[2*digit+1] & w_i_padded[2*digit]);
            i_neg[digit] = w_i_padded[2*digit+2];
            q_one[digit] = w_q_padded[2*digit+1] ^ w_q_padded[2*digit];
            q_two[digit] = (w_q_padded[2*digit+2] & ~w_q_padded[2*digit+1] & ~w_q_padded[2*digit])
                         | (~w_q_padded[2*digit+2] & w_q_padded[2*digit+1] & w_q_padded[2*digit]);
            q_neg[digit] = w_q_padded[2*digit+2];
        end
    end

    // PARTIAL PRODUCTS
    // Row k of a product is the 20-bit digit multiple (m ^ neg) with its sign bit inverted,
    // placed at bit 2k. The neg bit that completes the negation goes in a separate row.
    // Negating a product flips the neg of every digit, which is exact for the zero digits too.
    function [34:0] booth_row;
        input [17:0] data;
        input        one;
        input        two;
        input        neg;
        input [2:0]  position;
        reg   [19:0] multiple;
        reg   [19:0] selected;
        begin
            multiple = one ? {{2{data[17]}}, data} : two ? {data[17], data, 1'b0} : 20'd0;
            selected = multiple ^ {20{neg}};
            booth_row = {15'd0, ~selected[19], selected[18:0]} << (2 * position);
        end
    endfunction

    function [34:0] neg_row;
        input [7:0] neg;
        integer k;
        begin
            neg_row = 35'd0;
            for (k = 0; k < 8; k = k + 1) begin
                neg_row[2*k] = neg[k];
            end
        end
    endfunction

    // Real sum: x_i*w_i - x_q*w_q. Imaginary sum: x_i*w_q + x_q*w_i.
    reg [34:0] real_rows [0:18];
    reg [34:0] imag_rows [0:18];

    integer row;

    always @(*) begin
        for (row = 0; row < 8; row = row + 1) begin
            real_rows[row]     = booth_row(x_i, i_one[row], i_two[row], i_neg[row], row[2:0]);
            real_rows[row + 8] = booth_row(x_q, q_one[row], q_two[row], ~q_neg[row], row[2:0]);
            imag_rows[row]     = booth_row(x_i, q_one[row], q_two[row], q_neg[row], row[2:0]);
            imag_rows[row + 8] = booth_row(x_q, i_one[row], i_two[row], i_neg[row], row[2:0]);
        end
        real_rows[16] = neg_row(i_neg);
        real_rows[17] = neg_row(~q_neg);
        real_rows[18] = ROW_CONSTANT;
        imag_rows[16] = neg_row(q_neg);
        imag_rows[17] = neg_row(i_neg);
        imag_rows[18] = ROW_CONSTANT;
    end

    // CARRY-SAVE TREE
    // Six levels of 3:2 compressors take the 19 rows of each sum to two.
    function [69:0] compress;
        input [34:0] a;
        input [34:0] b;
        input [34:0] c;
        reg   [33:0] majority;
        begin
            majority = (a[33:0] & b[33:0]) | (a[33:0] & c[33:0]) | (b[33:0] & c[33:0]);
            compress = {a ^ b ^ c, majority, 1'b0};
        end
    endfunction

    reg [34:0] real_level1 [0:12];
    reg [34:0] real_level2 [0:8];
    reg [34:0] real_level3 [0:5];
    reg [34:0] real_level4 [0:3];
    reg [34:0] real_level5 [0:2];
    reg [34:0] imag_level1 [0:12];
    reg [34:0] imag_level2 [0:8];
    reg [34:0] imag_level3 [0:5];
    reg [34:0] imag_level4 [0:3];
    reg [34:0] imag_level5 [0:2];
    /* verilator lint_off UNUSEDSIGNAL */
    reg [34:0] real_sum;
    reg [34:0] real_carry;
    reg [34:0] imag_sum;
    reg [34:0] imag_carry;
    /* verilator lint_on UNUSEDSIGNAL */

    integer group;

    always @(*) begin
        for (group = 0; group < 6; group = group + 1) begin
            {real_level1[2*group], real_level1[2*group+1]} =
                compress(real_rows[3*group], real_rows[3*group+1], real_rows[3*group+2]);
            {imag_level1[2*group], imag_level1[2*group+1]} =
                compress(imag_rows[3*group], imag_rows[3*group+1], imag_rows[3*group+2]);
        end
        real_level1[12] = real_rows[18];
        imag_level1[12] = imag_rows[18];

        for (group = 0; group < 4; group = group + 1) begin
            {real_level2[2*group], real_level2[2*group+1]} =
                compress(real_level1[3*group], real_level1[3*group+1], real_level1[3*group+2]);
            {imag_level2[2*group], imag_level2[2*group+1]} =
                compress(imag_level1[3*group], imag_level1[3*group+1], imag_level1[3*group+2]);
        end
        real_level2[8] = real_level1[12];
        imag_level2[8] = imag_level1[12];

        for (group = 0; group < 3; group = group + 1) begin
            {real_level3[2*group], real_level3[2*group+1]} =
                compress(real_level2[3*group], real_level2[3*group+1], real_level2[3*group+2]);
            {imag_level3[2*group], imag_level3[2*group+1]} =
                compress(imag_level2[3*group], imag_level2[3*group+1], imag_level2[3*group+2]);
        end

        for (group = 0; group < 2; group = group + 1) begin
            {real_level4[2*group], real_level4[2*group+1]} =
                compress(real_level3[3*group], real_level3[3*group+1], real_level3[3*group+2]);
            {imag_level4[2*group], imag_level4[2*group+1]} =
                compress(imag_level3[3*group], imag_level3[3*group+1], imag_level3[3*group+2]);
        end

        {real_level5[0], real_level5[1]} = compress(real_level4[0], real_level4[1], real_level4[2]);
        {imag_level5[0], imag_level5[1]} = compress(imag_level4[0], imag_level4[1], imag_level4[2]);
        real_level5[2] = real_level4[3];
        imag_level5[2] = imag_level4[3];

        {real_sum, real_carry} = compress(real_level5[0], real_level5[1], real_level5[2]);
        {imag_sum, imag_carry} = compress(imag_level5[0], imag_level5[1], imag_level5[2]);
    end

    // M1 REGISTER
    // The carry rows are zero in bits 1 and 0, so those bits can never carry and are not stored.
    reg [34:2] m1_real_sum;
    reg [34:2] m1_real_carry;
    reg [34:2] m1_imag_sum;
    reg [34:2] m1_imag_carry;

    always @(posedge clk) begin
        m1_real_sum   <= real_sum[34:2];
        m1_real_carry <= real_carry[34:2];
        m1_imag_sum   <= imag_sum[34:2];
        m1_imag_carry <= imag_carry[34:2];
    end

    // CARRY-PROPAGATE ADD, ROUNDING AND SATURATION
    // The rounding constant is already in the rows, so bits [34:14] are the shifted result.
    function [17:0] saturate;
        input [20:0] shifted;
        begin
            if (shifted[20:17] == 4'b0000 || shifted[20:17] == 4'b1111) begin
                saturate = shifted[17:0];
            end else if (shifted[20]) begin
                saturate = 18'h20000;
            end else begin
                saturate = 18'h1FFFF;
            end
        end
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    wire [34:2] real_total = m1_real_sum + m1_real_carry;
    wire [34:2] imag_total = m1_imag_sum + m1_imag_carry;
    /* verilator lint_on UNUSEDSIGNAL */

    // M2 REGISTER
    always @(posedge clk) begin
        p_i <= saturate(real_total[34:14]);
        p_q <= saturate(imag_total[34:14]);
    end

endmodule
