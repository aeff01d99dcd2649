// Shadow registers, commit handshake into the merge domain and table writes.
`timescale 1ns / 1ps

module commit_tb;
    control_bench bench ();

    integer errors = 0;
    integer commits [4];
    camera_pkg::camera_params_t camera1;
    integer table_writes = 0;
    control_pkg::table_write_t last_table;

    initial for (int camera = 0; camera < 4; camera++) commits[camera] = 0;

    // MERGE DOMAIN MONITOR
    always @(posedge bench.merge_clock) begin
        for (int camera = 0; camera < 4; camera++) begin
            if (bench.merge_commit_valid[camera]) begin
                commits[camera] = commits[camera] + 1;
                if (camera == 1) camera1 = bench.merge_commit_config[1];
            end
        end
        if (bench.merge_table_valid) begin
            table_writes = table_writes + 1;
            last_table   = bench.merge_table_write;
        end
    end

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors = errors + 1;
            $display("MISS %s", message);
        end
    endtask

    reg [15:0] status;
    localparam [14:0] CAMERA1 = 15'h0140;

    initial begin
        bench.release_resets();

        // SHADOW WRITES TAKE NO EFFECT
        bench.spi.write_register(CAMERA1 + 15'h02, 16'd200);
        bench.spi.write_register(CAMERA1 + 15'h09, 16'hE000);
        bench.spi.write_register(CAMERA1 + 15'h08, 16'd6);
        #2000;
        check(commits[1] == 0, "a shadow write reached the merge domain");

        // COMMIT WITH TABLE COPY 1
        if (!$test$plusargs("skip_commit")) bench.spi.write_register(CAMERA1 + 15'h00, 16'h0007);
        else bench.spi.write_register(CAMERA1 + 15'h00, 16'h0005);
        #3000;
        check(commits[1] == 1, $sformatf("camera 1 saw %0d commits", commits[1]));
        check(commits[0] == 0 && commits[2] == 0 && commits[3] == 0, "another camera saw a commit");
        check(camera1.black == 12'd200, $sformatf("black %0d", camera1.black));
        check(camera1.merge.log_tau == 16'hE000, "log_tau");
        check(camera1.merge.vote == 4'd6, "vote");
        check(camera1.table_copy == 1'b1, "table copy");
        check(camera1.hat_high == 12'd3900, "hat_high keeps its reset value");
        check(bench.merge_camera_enable == 4'b0010, "enable");

        // PENDING BIT CLEARS AND THE COMMIT BIT READS ZERO
        bench.spi.read_register(CAMERA1 + 15'h01, status);
        check(status[5] == 1'b0, "commit still pending");
        bench.spi.read_register(CAMERA1 + 15'h00, status);
        check(status == 16'h0005, $sformatf("CAM_CONTROL reads 0x%04h", status));

        // LATER SHADOW WRITES GO WITH THE NEXT COMMIT ONLY
        bench.spi.write_register(CAMERA1 + 15'h02, 16'd180);
        #2000;
        check(camera1.black == 12'd200, "a shadow write changed the committed set");
        bench.spi.write_register(CAMERA1 + 15'h00, 16'h0003);
        #3000;
        check(commits[1] == 2 && camera1.black == 12'd180 && camera1.table_copy == 1'b0,
              "second commit");

        // TABLE WINDOW
        bench.spi.write_register(15'h4000 + 15'h1000 * 2 + 15'd1234, 16'hBEEF);
        #2000;
        check(table_writes == 1, $sformatf("%0d table writes", table_writes));
        check(last_table.camera == 2'd2 && last_table.index == 12'd1234 && last_table.value == 16'hBEEF,
              "table write fields");

        if (errors == 0) $display("PASS commit");
        else $display("FAIL commit: %0d misses", errors);
        $finish;
    end
endmodule
