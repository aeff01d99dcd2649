// Chip top: pins, PLLs and reset synchronizers around hub_core.
module gangtok_hdr_top (
  input  logic        osc50_clock,
  input  logic        osc49_clock,
  input  logic        hub_reset_n,
  input  logic [3:0]  cam_clock,
  input  logic [3:0]  cam_data0,
  input  logic [3:0]  cam_data1,
  output logic [3:0]  cam_trigger,
  output logic [3:0]  cam_reset_n,
  inout  wire  [3:0]  cam_scl,
  inout  wire  [3:0]  cam_sda,
  output logic [3:0]  out_clock,
  output logic [3:0]  out_data0,
  output logic [3:0]  out_data1,
  output logic [3:0]  ram_ck,
  output logic [3:0]  ram_ck_n,
  output logic [3:0]  ram_cs_n,
  output logic [3:0]  ram_reset_n,
  inout  wire  [3:0]  ram_rwds,
  inout  wire  [31:0] ram_dq,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output wire         spi_miso,
  output logic        irq,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        reload_n
);

    // SYSTEM PLL
    // 50 MHz in, VCO 450 MHz. CLKOS is CLKOP delayed by 0.75 VCO periods (90 degrees).
    logic mem_clock, mem_clock90, merge_clock, ctrl_clock, system_locked;

    (* FREQUENCY_PIN_CLKI = "50" *)
    (* FREQUENCY_PIN_CLKOP = "150" *)
    (* FREQUENCY_PIN_CLKOS = "150" *)
    (* FREQUENCY_PIN_CLKOS2 = "90" *)
    (* FREQUENCY_PIN_CLKOS3 = "50" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(3),  .CLKOP_CPHASE(2),  .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(3),  .CLKOS_CPHASE(2),  .CLKOS_FPHASE(6),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(5), .CLKOS2_CPHASE(4), .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(9), .CLKOS3_CPHASE(8), .CLKOS3_FPHASE(0)
    ) system_pll (
        .CLKI(osc50_clock), .CLKFB(mem_clock),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(mem_clock), .CLKOS(mem_clock90), .CLKOS2(merge_clock), .CLKOS3(ctrl_clock),
        .LOCK(system_locked), .INTLOCK(), .REFCLK(), .CLKINTFB());

    // VIDEO PLL
    // 49.5 MHz in, VCO 594 MHz. CLKOS2 is CLKOP delayed by one VCO period
    // (90 degrees) and clocks only the forwarded output clocks.
    logic bit_clock, bit_clock90, pix_clock, video_locked;

    (* FREQUENCY_PIN_CLKI = "49.5" *)
    (* FREQUENCY_PIN_CLKOP = "148.5" *)
    (* FREQUENCY_PIN_CLKOS = "49.5" *)
    (* FREQUENCY_PIN_CLKOS2 = "148.5" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),   .CLKOP_DIV(4),   .CLKOP_CPHASE(3),  .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),   .CLKOS_DIV(12),  .CLKOS_CPHASE(11), .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),  .CLKOS2_DIV(4),  .CLKOS2_CPHASE(4), .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("DISABLED"), .CLKOS3_DIV(1),  .CLKOS3_CPHASE(0), .CLKOS3_FPHASE(0)
    ) video_pll (
        .CLKI(osc49_clock), .CLKFB(bit_clock),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(bit_clock), .CLKOS(pix_clock), .CLKOS2(bit_clock90), .CLKOS3(),
        .LOCK(video_locked), .INTLOCK(), .REFCLK(), .CLKINTFB());

    // HUB RESET FILTER
    // The pin would set every reset synchronizer through routes of its own, so
    // a short pulse could reset some domains and miss others. It is taken in
    // the control clock instead, and hub_running changes only after 32
    // consecutive samples that disagree with it (0.66 us always, under
    // 0.62 us never). Both registers start at zero, in reset, from configuration.
    // The PLL output may run before it locks, so the count is held at zero
    // until the lock has been seen, and the pin is not sampled before.
    logic       pin_high, locked_seen, hub_running;
    logic [4:0] filter_count;

    initial begin
        hub_running  = 1'b0;
        filter_count = '0;
    end

    sync_bits #(.WIDTH(2), .STAGES(2)) hub_reset_sync (
        .clock(ctrl_clock), .reset(1'b0), .in({hub_reset_n, system_locked}), .out({pin_high, locked_seen}));

    always_ff @(posedge ctrl_clock) begin
        if (!locked_seen || pin_high == hub_running) begin
            filter_count <= '0;
        end else if (filter_count == 5'd31) begin
            hub_running  <= pin_high;
            filter_count <= '0;
        end else begin
            filter_count <= filter_count + 5'd1;
        end
    end

    // RESETS
    // Each domain is released on its own clock. The filtered hub reset and the
    // lock of the PLL that feeds the domain reset it, and so does its
    // RESET_CONTROL bit, which comes from a control clock register.
    logic [6:0] reset_control;
    logic       control_reset_request;
    logic       system_down, video_down;
    logic       ctrl_reset, mem_reset, merge_reset, pix_reset, bit_reset;
    logic       pix_hub_reset;              // pix_clk reset without RESET_CONTROL
    logic [3:0] cam_reset;

    assign system_down = !hub_running || !system_locked;
    assign video_down  = !hub_running || !video_locked;

    // A write of RESET_CONTROL bit 7 resets the control domain alone. The
    // request comes from a register inside that domain, so it is stretched
    // here by a shift register that only the hub reset clears.
    logic [3:0] control_reset_hold;

    always_ff @(posedge ctrl_clock or posedge system_down) begin
        if (system_down)                control_reset_hold <= '0;
        else if (control_reset_request) control_reset_hold <= '1;
        else                            control_reset_hold <= control_reset_hold >> 1;
    end

    reset_sync ctrl_reset_sync  (.clock(ctrl_clock),  .reset_in(system_down || control_reset_hold[0]), .reset_out(ctrl_reset));
    reset_sync mem_reset_sync   (.clock(mem_clock),   .reset_in(system_down || reset_control[4]), .reset_out(mem_reset));
    reset_sync merge_reset_sync (.clock(merge_clock), .reset_in(system_down || reset_control[5]), .reset_out(merge_reset));
    reset_sync pix_reset_sync   (.clock(pix_clock),   .reset_in(video_down || reset_control[6]),  .reset_out(pix_reset));
    reset_sync bit_reset_sync   (.clock(bit_clock),   .reset_in(video_down || reset_control[6]),  .reset_out(bit_reset));

    // The output timing keeps the age of its last trigger through a reset from
    // RESET_CONTROL, so that age has a reset of its own.
    reset_sync pix_hub_reset_sync (.clock(pix_clock), .reset_in(video_down), .reset_out(pix_hub_reset));

    for (genvar camera = 0; camera < 4; camera++) begin : camera_reset
        reset_sync cam_reset_sync (
            .clock(cam_clock[camera]), .reset_in(!hub_running || reset_control[camera]),
            .reset_out(cam_reset[camera]));
    end

    // CLOCK STATUS
    logic [1:0] pll_locked;
    logic [3:0] camera_clock_present;

    sync_bits #(.WIDTH(2), .STAGES(2)) lock_sync (
        .clock(ctrl_clock), .reset(ctrl_reset), .in({video_locked, system_locked}), .out(pll_locked));

    for (genvar camera = 0; camera < 4; camera++) begin : clock_monitor
        clock_monitor monitor (
            .monitored_clock(cam_clock[camera]),
            .clock(ctrl_clock), .reset(ctrl_reset),
            .present(camera_clock_present[camera]));
    end

    // I2C PINS
    logic [3:0] scl_drive_low, sda_drive_low;

    for (genvar camera = 0; camera < 4; camera++) begin : i2c_pins
        assign cam_scl[camera] = scl_drive_low[camera] ? 1'b0 : 1'bz;
        assign cam_sda[camera] = sda_drive_low[camera] ? 1'b0 : 1'bz;
    end

    // The sensors and the control settings are reset with the hub, but not
    // by a reset of the control domain alone, which must leave the cameras
    // running as configured.
    logic settings_reset;

    reset_sync settings_reset_sync (.clock(ctrl_clock), .reset_in(system_down), .reset_out(settings_reset));

    assign cam_reset_n = {4{!settings_reset}};

    // FLASH CLOCK
    // The configuration clock pin is reached only through USRMCLK.
    logic flash_sck;

    USRMCLK flash_clock (.USRMCLKI(flash_sck), .USRMCLKTS(1'b0));

    // SPI DATA OUT
    // MISO is released while chip select is high, straight from the pin, so
    // the line can be shared with other slaves.
    logic miso_data;

    assign spi_miso = spi_cs_n ? 1'bz : miso_data;

    // HUB CORE
    hub_core core (
        .cam_clock, .cam_reset,
        .mem_clock, .mem_clock90, .mem_reset,
        .merge_clock, .merge_reset,
        .pix_clock, .pix_reset, .pix_hub_reset,
        .bit_clock, .bit_reset, .bit_clock90,
        .ctrl_clock, .ctrl_reset, .settings_reset,
        .cam_data0, .cam_data1, .cam_trigger,
        .scl_drive_low, .sda_drive_low, .scl_pin(cam_scl), .sda_pin(cam_sda),
        .out_clock, .out_data0, .out_data1,
        .ram_ck, .ram_ck_n, .ram_cs_n, .ram_reset_n, .ram_rwds, .ram_dq,
        .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso(miso_data), .irq,
        .flash_cs_n, .flash_sck, .flash_mosi, .flash_miso, .reload_n,
        .pll_locked, .camera_clock_present, .reset_control, .control_reset_request);

endmodule
