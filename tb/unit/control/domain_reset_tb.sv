// Settings, commits and host access across resets of the control and merge domains.
`timescale 1ns / 1ps

module domain_reset_tb;
    import control_pkg::*;

    control_bench bench ();

    integer errors = 0;
    integer checks = 0;

    task automatic check(input bit condition, input string message);
        checks = checks + 1;
        if (!condition) begin
            errors = errors + 1;
            $display("MISS %s", message);
        end
    endtask

    task automatic expect_register(input [14:0] address, input [15:0] expected, input string label);
        reg [15:0] value;
        begin
            bench.spi.read_register(address, value);
            check(value === expected,
                  $sformatf("%s: 0x%04h reads 0x%04h, expected 0x%04h", label, address, value, expected));
        end
    endtask

    // MERGE DOMAIN MONITOR
    integer commits [4];
    camera_pkg::camera_params_t arrived [4];

    initial for (int camera = 0; camera < 4; camera++) commits[camera] = 0;

    always @(posedge bench.merge_clock)
        for (int camera = 0; camera < 4; camera++)
            if (bench.merge_commit_valid[camera]) begin
                commits[camera] = commits[camera] + 1;
                arrived[camera] = bench.merge_commit_config[camera];
            end

    task automatic expect_commits(input integer c0, input integer c1, input integer c2, input integer c3,
                                  input string label);
        check(commits[0] == c0 && commits[1] == c1 && commits[2] == c2 && commits[3] == c3,
              $sformatf("%s: commits %0d %0d %0d %0d, expected %0d %0d %0d %0d", label,
                        commits[0], commits[1], commits[2], commits[3], c0, c1, c2, c3));
    endtask

    // RESETS
    // The camera status must cross again well before the first read of a
    // transfer, which comes 1.6 us after its first SCK edge.
    realtime status_delay;

    task automatic control_reset;
        realtime released;
        begin
            @(posedge bench.ctrl_clock) bench.ctrl_reset <= 1'b1;
            #1000;
            @(posedge bench.ctrl_clock) bench.ctrl_reset <= 1'b0;
            released = $realtime;
            @(posedge bench.dut.camera_crossing[0].status_sync.destination_valid);
            status_delay = $realtime - released;
            $display("camera status crossed again %0.1f ns after the control reset", status_delay);
            check(status_delay < 1000.0, "camera status late after the control reset");
            #3000;
        end
    endtask

    task automatic merge_reset;
        begin
            @(posedge bench.merge_clock) bench.merge_reset <= 1'b1;
            #300;
            @(posedge bench.merge_clock) bench.merge_reset <= 1'b0;
            #3000;
        end
    endtask

    task automatic pix_reset;
        begin
            @(posedge bench.pix_clock) bench.pix_reset <= 1'b1;
            #300;
            @(posedge bench.pix_clock) bench.pix_reset <= 1'b0;
            #3000;
        end
    endtask

    // SETTING IMAGE
    // Every setting register and the value written to it. The per-camera
    // fields follow the register offsets 0x02 to 0x0C and 0x10 to 0x14.
    localparam [14:0] TIMING = 15'h0010;
    localparam int    CAMERA_SETTINGS = 16;

    reg [5:0]  camera_offset [CAMERA_SETTINGS];
    reg [15:0] camera_mask [CAMERA_SETTINGS];
    reg [15:0] camera_value [4][CAMERA_SETTINGS];
    reg [15:0] camera_control [4];
    reg [15:0] timing_value [6];
    reg [15:0] irq_enable_value;

    function automatic [14:0] camera_block(input integer camera);
        return 15'h0100 + 15'h0040 * camera[14:0];
    endfunction

    function automatic timing_config_t written_timing();
        return {timing_value[0][10:0], timing_value[1][9:0], timing_value[2][10:0], timing_value[3][9:0],
                timing_value[4][4:0], timing_value[5][0]};
    endfunction

    // What a camera register reads after a write: VOTE and TONE_FLOOR are clamped
    function automatic [15:0] limited(input integer index, input [15:0] value);
        if (camera_offset[index] == 6'h08)
            return value[3:0] == 4'd0 ? 16'd1 : value[3:0] > 4'd9 ? 16'd9 : {12'd0, value[3:0]};
        if (camera_offset[index] == 6'h0A && $signed(value) < 16'sd64)
            return 16'd64;
        return value & camera_mask[index];
    endfunction

    // Value of offset 0x02 + index in the order of the packed set
    function automatic camera_pkg::camera_params_t expected_set(input integer camera, input bit table_copy);
        return {camera_value[camera][0][11:0], camera_value[camera][1][11:0], camera_value[camera][2][11:0],
                camera_value[camera][3], camera_value[camera][4], table_copy,
                camera_value[camera][5], camera_value[camera][6][3:0], camera_value[camera][7],
                camera_value[camera][8], camera_value[camera][9], camera_value[camera][10]};
    endfunction

    task automatic read_settings(input string label);
        begin
            for (int index = 0; index < 6; index++)
                expect_register(TIMING + index[14:0], timing_value[index], label);
            expect_register(15'h0005, irq_enable_value, label);
            for (int camera = 0; camera < 4; camera++) begin
                expect_register(camera_block(camera), camera_control[camera], label);
                for (int index = 0; index < CAMERA_SETTINGS; index++)
                    expect_register(camera_block(camera) + {9'd0, camera_offset[index]},
                                    camera_value[camera][index], label);
            end
        end
    endtask

    task automatic check_crossed_settings(input string label);
        check(bench.merge_timing == written_timing(), {label, ": merge_timing differs from the registers"});
        check(bench.pix_timing == written_timing(), {label, ": pix_timing differs from the registers"});
        check(bench.merge_camera_enable == {camera_control[3][0], camera_control[2][0],
                                            camera_control[1][0], camera_control[0][0]},
              $sformatf("%s: merge enables %b", label, bench.merge_camera_enable));
    endtask

    // FIRST-CYCLE ACCESS
    // The control reset ends on a clock edge, and chip select falls 1 ns
    // later, in the first cycle after the release. A transfer whose chip
    // select fell during the reset would be ignored.
    realtime release_time, select_time;

    task automatic access_at_release(input bit is_read, input [14:0] address, inout reg [15:0] data);
        begin
            @(posedge bench.ctrl_clock) bench.ctrl_reset <= 1'b1;
            repeat (20) @(posedge bench.ctrl_clock);
            bench.spi.random_phase = 1'b0;
            @(posedge bench.ctrl_clock) bench.ctrl_reset <= 1'b0;
            release_time = $realtime;
            fork
                begin
                    #1;
                    if (is_read) bench.spi.read_register(address, data);
                    else         bench.spi.write_register(address, data);
                end
                begin
                    @(negedge bench.spi.cs_n) select_time = $realtime;
                end
            join
            bench.spi.random_phase = 1'b1;
            check(select_time > release_time && select_time < release_time + 20.0,
                  $sformatf("chip select falls %0.1f ns after the release, not in its first cycle",
                            select_time - release_time));
            #3000;
        end
    endtask

    reg [15:0] value;
    timing_config_t timing_before;

    initial begin
        camera_mask = '{16'h0FFF, 16'h0FFF, 16'h0FFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'h000F, 16'hFFFF,
                        16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'h007F, 16'hFFFF};
        for (int index = 0; index < CAMERA_SETTINGS; index++)
            camera_offset[index] = index < 11 ? 6'h02 + index[5:0] : 6'h10 + 6'(index - 11);
        camera_control   = '{16'h0005, 16'h0004, 16'h0001, 16'h0005};
        timing_value     = '{16'd640, 16'd480, 16'd800, 16'd520, 16'd12, 16'd1};
        irq_enable_value = 16'h00F3;

        bench.release_resets();

        // RESET VALUES
        expect_register(TIMING + 15'h4, 16'd8, "TRIGGER_LEAD reset");

        // (a) SETTINGS THROUGH A CONTROL RESET
        // Each written value differs from the reset value in at least bit 0.
        for (int camera = 0; camera < 4; camera++)
            for (int index = 0; index < CAMERA_SETTINGS; index++) begin
                bench.spi.read_register(camera_block(camera) + {9'd0, camera_offset[index]}, value);
                value = value ^ (($urandom | 32'd1) & camera_mask[index]);
                bench.spi.write_register(camera_block(camera) + {9'd0, camera_offset[index]}, value);
                camera_value[camera][index] = limited(index, value);
            end
        for (int camera = 0; camera < 4; camera++)
            bench.spi.write_register(camera_block(camera), camera_control[camera]);
        for (int index = 0; index < 6; index++)
            bench.spi.write_register(TIMING + index[14:0], timing_value[index]);
        bench.spi.write_register(15'h0005, irq_enable_value);
        bench.spi.write_register(15'h0002, 16'h0020);
        bench.spi.write_register(15'h0020, 16'h0001);
        bench.merge_camera_status[0].state = 2'd2;
        bench.merge_camera_status[0].loss_count = 16'h0033;
        #3000;
        read_settings("before the control reset");
        expect_register(15'h0004, 16'h0001, "IRQ_STATUS before the control reset");
        check_crossed_settings("before the control reset");

        control_reset();
        read_settings("after the control reset");
        expect_register(15'h0002, 16'h0000, "RESET_CONTROL after the control reset");
        expect_register(15'h0004, 16'h0000, "IRQ_STATUS after the control reset");
        expect_register(15'h0020, 16'h0000, "FLASH_CONTROL after the control reset");
        check_crossed_settings("after the control reset");
        expect_commits(0, 0, 0, 0, "no commit yet, nothing sent again");

        // One timing register changes and the others keep their values
        timing_value[4] = 16'd13;
        bench.spi.write_register(TIMING + 15'h4, timing_value[4]);
        #3000;
        check_crossed_settings("one timing register written after the control reset");

        // (b) STAGED SET SENT AGAIN AFTER A MERGE RESET
        camera_control[1] = 16'h0004;
        bench.spi.write_register(camera_block(1), camera_control[1] | 16'h0002);
        #3000;
        expect_commits(0, 1, 0, 0, "commit of camera 1");
        check(arrived[1] == expected_set(1, 1'b1), "camera 1 committed set differs from its shadow registers");

        // The shadow register changes, the staged set does not
        bench.spi.write_register(camera_block(1) + 15'h02, camera_value[1][0] ^ 16'h0001);
        #1000;
        arrived[1] = '0;
        merge_reset();
        expect_commits(0, 2, 0, 0, "after the merge reset");
        check(arrived[1] == expected_set(1, 1'b1), "camera 1 set sent again after the merge reset differs");
        check_crossed_settings("after the merge reset");
        bench.spi.write_register(camera_block(1) + 15'h02, camera_value[1][0]);

        pix_reset();
        check_crossed_settings("after the pix reset");
        expect_commits(0, 2, 0, 0, "after the pix reset");

        // (c) COMMIT CUT BY A CONTROL RESET
        // The reset is asserted 1 ns after the clock edge that takes the
        // commit write, before the handshake can take the request.
        camera_value[3][0] = camera_value[3][0] ^ 16'h0010;
        bench.spi.write_register(camera_block(3) + 15'h02, camera_value[3][0]);
        camera_control[3] = 16'h0001;
        fork
            bench.spi.write_register(camera_block(3), camera_control[3] | 16'h0002);
            begin
                do @(posedge bench.ctrl_clock);
                while (!(bench.dut.write_strobe && bench.dut.write_address == camera_block(3)));
                #1 bench.ctrl_reset = 1'b1;
            end
        join
        #1000;
        expect_commits(0, 2, 0, 0, "during the control reset");
        @(posedge bench.ctrl_clock) bench.ctrl_reset <= 1'b0;
        #3000;
        expect_commits(0, 3, 0, 1, "after the cut commit");
        check(arrived[3] == expected_set(3, 1'b0), "camera 3 set after the cut commit differs");
        check(arrived[1] == expected_set(1, 1'b1), "camera 1 set sent again after the control reset differs");
        read_settings("after the cut commit");

        // (d) ACCESS IN THE FIRST CYCLE AFTER A CONTROL RESET
        access_at_release(1'b1, camera_block(2) + 15'h02, value);
        check(value === camera_value[2][0],
              $sformatf("first-cycle read of BLACK_LEVEL 2: 0x%04h, expected 0x%04h", value, camera_value[2][0]));
        access_at_release(1'b1, camera_block(0) + 15'h1C, value);
        check(value === 16'h0033, $sformatf("first-cycle read of LOSS_COUNT 0: 0x%04h", value));
        camera_value[2][1] = camera_value[2][1] ^ 16'h0100;
        value = camera_value[2][1];
        access_at_release(1'b0, camera_block(2) + 15'h03, value);
        read_settings("after the first-cycle accesses");
        expect_commits(0, 6, 0, 4, "after three more control resets");

        if (errors == 0) $display("PASS domain_reset: %0d checks", checks);
        else $display("FAIL domain_reset: %0d of %0d checks missed", errors, checks);
        $finish;
    end
endmodule
