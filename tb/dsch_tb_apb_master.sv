// ==========================================================================
// dsch_tb_apb_master.sv    APB3 master with reset-aware transfers
// ==========================================================================

module dsch_tb_apb_master (
    input  logic        pclk,
    input  logic        apb_rst_n,
    output logic        apb_sel,
    output logic        apb_enable,
    output logic        apb_write,
    output logic [11:0] apb_addr,
    output logic [31:0] apb_wdata,
    input  logic [31:0] apb_rdata,
    input  logic        apb_ready,
    input  logic        apb_slverr
);

    timeunit      1ns;
    timeprecision 1ps;

    import dsch_ref_model_pkg::*;

    localparam int TIMEOUT_CYCLES = 64;

    // One request at a time, posted by the bench and served here
    bit          request;
    bit          request_write;
    logic [11:0] request_addr;
    logic [31:0] request_wdata;
    logic [31:0] result_data;
    bit          result_error;
    bit          result_aborted;
    int          waits;
    bit          reset_before;
    bit          released;

    initial begin
        apb_sel        = 1'b0;
        apb_enable     = 1'b0;
        apb_write      = 1'b0;
        apb_addr       = '0;
        apb_wdata      = '0;
        request        = 0;
        request_write  = 0;
        request_addr   = '0;
        request_wdata  = '0;
        result_data    = '0;
        result_error   = 0;
        result_aborted = 0;
        waits          = 0;
        reset_before   = 1;
        released       = 0;
    end

    // Setup, access and wait phases; a reset of the APB side abandons the transfer
    initial begin
        forever begin
            @(posedge pclk);
            if (request) begin
                result_data    = '0;
                result_error   = 0;
                result_aborted = 0;
                waits          = 0;
                apb_sel    <= 1'b1;
                apb_enable <= 1'b0;
                apb_write  <= request_write;
                apb_addr   <= request_addr;
                apb_wdata  <= request_wdata;

                @(posedge pclk);
                if (apb_rst_n !== 1'b1) begin
                    result_aborted = 1;
                end else begin
                    apb_enable <= 1'b1;
                    forever begin
                        @(posedge pclk);
                        if (apb_rst_n !== 1'b1) begin
                            result_aborted = 1;
                            break;
                        end
                        if (apb_ready === 1'b1) begin
                            result_data  = apb_rdata;
                            result_error = (apb_slverr === 1'b1);
                            break;
                        end
                        waits++;
                        if (waits >= TIMEOUT_CYCLES) begin
                            fail($sformatf("APB access to 0x%03h did not complete in %0d cycles",
                                           request_addr, TIMEOUT_CYCLES));
                            result_aborted = 1;
                            break;
                        end
                    end
                end

                apb_sel    <= 1'b0;
                apb_enable <= 1'b0;
                request    = 0;
            end
        end
    end

    // An access held through a reset of the APB side, set and cleared at a falling edge
    function automatic void hold(input logic [11:0] addr);
        apb_sel    = 1'b1;
        apb_enable = 1'b1;
        apb_write  = 1'b0;
        apb_addr   = addr;
    endfunction

    function automatic void unhold();
        apb_sel    = 1'b0;
        apb_enable = 1'b0;
    endfunction

    // No completion while in reset, and known outputs after it
    always @(posedge pclk) begin
        if (apb_rst_n !== 1'b1 && reset_before && apb_sel && apb_enable && apb_ready === 1'b1)
            fail("APB transfer completed while the APB side was in reset");
        if (released && apb_rst_n === 1'b1 && apb_sel && apb_enable && $isunknown(apb_ready))
            fail("apb_ready unknown during an access");
        reset_before <= (apb_rst_n !== 1'b1);
        if (apb_rst_n !== 1'b1)
            released <= 1;
    end

endmodule
