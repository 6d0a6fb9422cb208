// Register bridge against a copy with mutant 92, under the two clocks of the specification.
module bridge_mutant_miter (
    input wire        clk,
    input wire        rst_n,
    input wire        pclk,
    input wire        presetn,
    input wire [11:0] apb_addr,
    input wire        apb_sel,
    input wire        apb_enable,
    input wire        apb_write,
    input wire [31:0] apb_wdata,
    input wire        bus_done,
    input wire [31:0] bus_rdata
);

    // CLOCKS AND RESETS
    wire long_period;
    wire long_pair;

    bridge_clock_ratio u_clock_ratio (
        .clk         (clk),
        .pclk        (pclk),
        .rst_n       (rst_n),
        .presetn     (presetn),
        .long_period (long_period),
        .long_pair   (long_pair)
    );

    // DESIGNS
    // test_mode is held low, because in test mode the synchronizers are bypassed and both clocks run the shift rate.
    wire [31:0] golden_apb_rdata,  mutant_apb_rdata;
    wire        golden_apb_ready,  mutant_apb_ready;
    wire        golden_apb_slverr, mutant_apb_slverr;
    wire        golden_core_rst_n, mutant_core_rst_n;
    wire        golden_bus_req,    mutant_bus_req;
    wire        golden_bus_write,  mutant_bus_write;
    wire        golden_bus_lane,   mutant_bus_lane;
    wire [1:0]  golden_bus_index,  mutant_bus_index;
    wire [4:0]  golden_bus_offset, mutant_bus_offset;
    wire [31:0] golden_bus_wdata,  mutant_bus_wdata;

    bridge_subsystem u_golden (
        .clk        (clk),
        .rst_n      (rst_n),
        .pclk       (pclk),
        .presetn    (presetn),
        .test_mode  (1'b0),
        .apb_addr   (apb_addr),
        .apb_sel    (apb_sel),
        .apb_enable (apb_enable),
        .apb_write  (apb_write),
        .apb_wdata  (apb_wdata),
        .apb_rdata  (golden_apb_rdata),
        .apb_ready  (golden_apb_ready),
        .apb_slverr (golden_apb_slverr),
        .core_rst_n (golden_core_rst_n),
        .bus_req    (golden_bus_req),
        .bus_write  (golden_bus_write),
        .bus_lane   (golden_bus_lane),
        .bus_index  (golden_bus_index),
        .bus_offset (golden_bus_offset),
        .bus_wdata  (golden_bus_wdata),
        .bus_done   (bus_done),
        .bus_rdata  (bus_rdata)
    );

    bridge_subsystem_mutant u_mutant (
        .clk        (clk),
        .rst_n      (rst_n),
        .pclk       (pclk),
        .presetn    (presetn),
        .test_mode  (1'b0),
        .apb_addr   (apb_addr),
        .apb_sel    (apb_sel),
        .apb_enable (apb_enable),
        .apb_write  (apb_write),
        .apb_wdata  (apb_wdata),
        .apb_rdata  (mutant_apb_rdata),
        .apb_ready  (mutant_apb_ready),
        .apb_slverr (mutant_apb_slverr),
        .core_rst_n (mutant_core_rst_n),
        .bus_req    (mutant_bus_req),
        .bus_write  (mutant_bus_write),
        .bus_lane   (mutant_bus_lane),
        .bus_index  (mutant_bus_index),
        .bus_offset (mutant_bus_offset),
        .bus_wdata  (mutant_bus_wdata),
        .bus_done   (bus_done),
        .bus_rdata  (bus_rdata)
    );

    // OUTPUTS
    always @* begin
        assert (golden_apb_rdata == mutant_apb_rdata);
        assert (golden_apb_ready == mutant_apb_ready);
        assert (golden_apb_slverr == mutant_apb_slverr);
        assert (golden_core_rst_n == mutant_core_rst_n);
        assert (golden_bus_req == mutant_bus_req);
        assert (golden_bus_write == mutant_bus_write);
        assert (golden_bus_lane == mutant_bus_lane);
        assert (golden_bus_index == mutant_bus_index);
        assert (golden_bus_offset == mutant_bus_offset);
        assert (golden_bus_wdata == mutant_bus_wdata);
    end

    // REGISTERS
    // Every register but the answer toggle is equal in the two designs. The toggles differ only in IDLE with the APB
    // reset indication up, which the next clk edge sees and clears on. These lemmas make the output claim inductive.
`ifndef OUTPUTS_ONLY
    wire toggles_differ = u_golden.u_bridge.answer_toggle != u_mutant.u_bridge.answer_toggle;

    always @* begin
        assert (u_golden.u_core_reset.stages == u_mutant.u_core_reset.stages);
        assert (u_golden.u_apb_reset.stages == u_mutant.u_apb_reset.stages);
        assert (u_golden.u_apb.state == u_mutant.u_apb.state);
        assert (u_golden.u_apb.flush == u_mutant.u_apb.flush);
        assert (u_golden.u_apb.answer_delay == u_mutant.u_apb.answer_delay);
        assert (u_golden.u_apb.apb_rdata == u_mutant.u_apb.apb_rdata);
        assert (u_golden.u_apb.apb_ready == u_mutant.u_apb.apb_ready);
        assert (u_golden.u_apb.apb_slverr == u_mutant.u_apb.apb_slverr);
        assert (u_golden.u_apb.request_toggle == u_mutant.u_apb.request_toggle);
        assert (u_golden.u_apb.request_write == u_mutant.u_apb.request_write);
        assert (u_golden.u_apb.request_lane == u_mutant.u_apb.request_lane);
        assert (u_golden.u_apb.request_index == u_mutant.u_apb.request_index);
        assert (u_golden.u_apb.request_offset == u_mutant.u_apb.request_offset);
        assert (u_golden.u_apb.request_wdata == u_mutant.u_apb.request_wdata);
        assert (u_golden.u_apb.u_core_sync.first_stage == u_mutant.u_apb.u_core_sync.first_stage);
        assert (u_golden.u_apb.u_core_sync.second_stage == u_mutant.u_apb.u_core_sync.second_stage);
        assert (u_golden.u_apb.u_answer_sync.first_stage == u_mutant.u_apb.u_answer_sync.first_stage);
        assert (u_golden.u_apb.u_answer_sync.second_stage == u_mutant.u_apb.u_answer_sync.second_stage);
        assert (u_golden.u_apb.u_answer_data_sync.first_stage == u_mutant.u_apb.u_answer_data_sync.first_stage);
        assert (u_golden.u_apb.u_answer_data_sync.second_stage == u_mutant.u_apb.u_answer_data_sync.second_stage);
        assert (u_golden.u_bridge.state == u_mutant.u_bridge.state);
        assert (u_golden.u_bridge.request_delay == u_mutant.u_bridge.request_delay);
        assert (u_golden.u_bridge.flush == u_mutant.u_bridge.flush);
        assert (u_golden.u_bridge.armed == u_mutant.u_bridge.armed);
        assert (u_golden.u_bridge.orphan == u_mutant.u_bridge.orphan);
        assert (u_golden.u_bridge.answer_rdata == u_mutant.u_bridge.answer_rdata);
        assert (u_golden.u_bridge.bus_req == u_mutant.u_bridge.bus_req);
        assert (u_golden.u_bridge.bus_write == u_mutant.u_bridge.bus_write);
        assert (u_golden.u_bridge.bus_lane == u_mutant.u_bridge.bus_lane);
        assert (u_golden.u_bridge.bus_index == u_mutant.u_bridge.bus_index);
        assert (u_golden.u_bridge.bus_offset == u_mutant.u_bridge.bus_offset);
        assert (u_golden.u_bridge.bus_wdata == u_mutant.u_bridge.bus_wdata);
        assert (u_golden.u_bridge.u_apb_sync.first_stage == u_mutant.u_bridge.u_apb_sync.first_stage);
        assert (u_golden.u_bridge.u_apb_sync.second_stage == u_mutant.u_bridge.u_apb_sync.second_stage);
        assert (u_golden.u_bridge.u_request_sync.first_stage == u_mutant.u_bridge.u_request_sync.first_stage);
        assert (u_golden.u_bridge.u_request_sync.second_stage == u_mutant.u_bridge.u_request_sync.second_stage);
        assert (u_golden.u_bridge.u_request_fields_sync.first_stage == u_mutant.u_bridge.u_request_fields_sync.first_stage);
        assert (u_golden.u_bridge.u_request_fields_sync.second_stage == u_mutant.u_bridge.u_request_fields_sync.second_stage);
        if (toggles_differ) begin
            assert (u_golden.u_bridge.state == 2'd0);
            assert (!u_golden.u_bridge.u_apb_sync.second_stage);
        end
    end

    // REACHED
    // Every cover must be reached, so that the proof does not rest on assumptions that rule out the mutant's branch.
    // The second has the APB reset released already while the toggles differ. The last two close a pclk period of
    // 4 clk edges and a pair of periods of 7 while the toggles differ, which only the faster grade gives.
    always @* begin
        cover (toggles_differ);
        cover (toggles_differ && u_golden.u_apb_reset.stages[1]);
        cover (toggles_differ && long_period);
        cover (toggles_differ && long_pair);
    end
`endif

endmodule
