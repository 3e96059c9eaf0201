`timescale 1ns / 1ps
// MULT18X18D with its A, B, pipeline and output registers on CLK0, CE0 and RST0
// The module is named after the cell it stands in for.
/* verilator lint_off DECLFILENAME */
module MULT18X18D (
    input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    // C, the shift sources and the spare clock lines are tied off in this design
    /* verilator lint_off UNUSEDSIGNAL */
    input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  SOURCEA, SOURCEB,
    input  CLK3, CLK2, CLK1, CE3, CE2, CE1, RST3, RST2, RST1,
    /* verilator lint_on UNUSEDSIGNAL */
    input  SIGNEDA, SIGNEDB,
    input  CLK0, CE0, RST0,
    output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
    output P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output SIGNEDP
);
    parameter REG_INPUTA_CLK   = "NONE";
    parameter REG_INPUTB_CLK   = "NONE";
    parameter REG_INPUTC_CLK   = "NONE";
    parameter REG_PIPELINE_CLK = "NONE";
    parameter REG_OUTPUT_CLK   = "NONE";
    parameter REG_INPUTA_CE    = "CE0";
    parameter REG_INPUTB_CE    = "CE0";
    parameter REG_PIPELINE_CE  = "CE0";
    parameter REG_OUTPUT_CE    = "CE0";
    parameter REG_INPUTA_RST   = "RST0";
    parameter REG_INPUTB_RST   = "RST0";
    parameter REG_PIPELINE_RST = "RST0";
    parameter REG_OUTPUT_RST   = "RST0";
    parameter RESETMODE        = "SYNC";
    parameter MULT_BYPASS      = "DISABLED";

    // settings without effect here
    /* verilator lint_off UNUSEDPARAM */
    parameter REG_INPUTC_CE    = "CE0";
    parameter REG_INPUTC_RST   = "RST0";
    parameter SOURCEB_MODE     = "B_SHIFT";
    parameter GSR              = "ENABLED";
    parameter CAS_MATCH_REG    = "FALSE";
    parameter HIGHSPEED_CLK    = "NONE";
    parameter CLK0_DIV         = "ENABLED";
    parameter CLK1_DIV         = "ENABLED";
    parameter CLK2_DIV         = "ENABLED";
    parameter CLK3_DIV         = "ENABLED";
    /* verilator lint_on UNUSEDPARAM */

    // Only CLK0, CE0, RST0 and a synchronous reset are modelled, and the
    // check at time zero stops the run on any other setting.
    initial begin
        if ((REG_INPUTA_CLK != "NONE" && REG_INPUTA_CLK != "CLK0") ||
            (REG_INPUTB_CLK != "NONE" && REG_INPUTB_CLK != "CLK0") ||
            (REG_PIPELINE_CLK != "NONE" && REG_PIPELINE_CLK != "CLK0") ||
            (REG_OUTPUT_CLK != "NONE" && REG_OUTPUT_CLK != "CLK0") ||
            REG_INPUTC_CLK != "NONE" || MULT_BYPASS != "DISABLED" || RESETMODE != "SYNC" ||
            REG_INPUTA_CE != "CE0" || REG_INPUTB_CE != "CE0" || REG_PIPELINE_CE != "CE0" || REG_OUTPUT_CE != "CE0" ||
            REG_INPUTA_RST != "RST0" || REG_INPUTB_RST != "RST0" || REG_PIPELINE_RST != "RST0" ||
            REG_OUTPUT_RST != "RST0")
            $fatal(1, "MULT18X18D %m: configuration not modelled");
        #1;
        if (SOURCEA !== 1'b0 || SOURCEB !== 1'b0)
            $fatal(1, "MULT18X18D %m: shift-chain inputs are not modelled");
    end

    wire [17:0] a_in = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b_in = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

    // input registers, with the sign controls
    reg  [18:0] a_held;
    reg  [18:0] b_held;
    always @(posedge CLK0) begin
        if (RST0) begin
            a_held <= 19'd0;
            b_held <= 19'd0;
        end else if (CE0) begin
            a_held <= {SIGNEDA, a_in};
            b_held <= {SIGNEDB, b_in};
        end
    end
    wire [18:0] a = REG_INPUTA_CLK == "CLK0" ? a_held : {SIGNEDA, a_in};
    wire [18:0] b = REG_INPUTB_CLK == "CLK0" ? b_held : {SIGNEDB, b_in};

    // product
    wire [35:0] a_wide  = {{18{a[18] & a[17]}}, a[17:0]};
    wire [35:0] b_wide  = {{18{b[18] & b[17]}}, b[17:0]};
    wire [36:0] product = {a[18] | b[18], a_wide * b_wide};

    // pipeline and output registers
    reg  [36:0] pipeline_held;
    reg  [36:0] output_held;
    wire [36:0] pipeline      = REG_PIPELINE_CLK == "CLK0" ? pipeline_held : product;
    always @(posedge CLK0) begin
        if (RST0) begin
            pipeline_held <= 37'd0;
            output_held   <= 37'd0;
        end else if (CE0) begin
            pipeline_held <= product;
            output_held   <= pipeline;
        end
    end
    wire [36:0] result = REG_OUTPUT_CLK == "CLK0" ? output_held : pipeline;

    assign {SIGNEDP, P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
            P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = result;
endmodule
/* verilator lint_on DECLFILENAME */
