// ==========================================================================
// refit_saturation_tb.sv   Refit amplitude clamp at the negative end
// ==========================================================================

module refit_saturation_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // ----------------------------------------------------------------------
    // Case
    // ----------------------------------------------------------------------

    // Atom 5 is 1 in every I entry, and atom 70 is 1 + 8j or 1 - 8j by
    // turns. The cell is -32768 times atom 5 plus 16 times the part of
    // atom 70 that is orthogonal to it, so Z_1 = -131072, MU_12 = 1.0 and
    // X_2' = 64. Back-substitution then gives X_1' = -131136, which lies
    // just below the clamp and must read -131072 (amplitude -32768).
    localparam logic [6:0] FIRST_ATOM   = 7'd5;
    localparam logic [6:0] SECOND_ATOM  = 7'd70;
    localparam int         SIGN_STEP    = 8;
    localparam int         SECOND_SCALE = 16;
    localparam int         TIMEOUT      = 4000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #3.75 clk = ~clk;

    // refit ports
    logic               start = 1'b0;
    logic [1:0]         pick = '0;
    logic [6:0]         atom = '0;
    logic               last = 1'b0;
    logic               done;
    logic               floor;
    logic               solve_start = 1'b0;
    logic [2:0]         targets = '0;
    logic               solve_done;
    logic [1:0]         amp_index = '0;
    logic signed [15:0] amp_i;
    logic signed [15:0] amp_q;
    logic               access_en;
    logic [1:0]         access_bank;
    logic [8:0]         access_addr;
    logic [15:0]        atom_data;
    logic               read_en;
    logic [3:0]         read_index;
    logic signed [15:0] read_i;
    logic signed [15:0] read_q;
    logic               update_valid;
    logic [3:0]         update_index;
    logic signed [17:0] update_delta_i;
    logic signed [17:0] update_delta_q;

    // residual ports
    logic               load_valid = 1'b0;
    logic [3:0]         load_index = '0;
    logic [31:0]        load_data = '0;
    logic               energy_valid;
    logic [35:0]        energy;
    logic               lane_start;
    logic               lane_abort;
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;

    int errors = 0;

    // ----------------------------------------------------------------------
    // Units
    // ----------------------------------------------------------------------

    omp_refit u_refit (
        .clk            (clk),
        .rst_n          (rst_n),
        .module_rst_n   (rst_n),
        .scan_en        (1'b0),
        .start          (start),
        .pick           (pick),
        .atom           (atom),
        .last           (last),
        .done           (done),
        .floor          (floor),
        .solve_start    (solve_start),
        .targets        (targets),
        .solve_done     (solve_done),
        .amp_index      (amp_index),
        .amp_i          (amp_i),
        .amp_q          (amp_q),
        .access_en      (access_en),
        .access_bank    (access_bank),
        .access_addr    (access_addr),
        .atom_data      (atom_data),
        .read_en        (read_en),
        .read_index     (read_index),
        .read_i         (read_i),
        .read_q         (read_q),
        .update_valid   (update_valid),
        .update_index   (update_index),
        .update_delta_i (update_delta_i),
        .update_delta_q (update_delta_q)
    );

    omp_residual #(
        .LANES (4)
    ) u_residual (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .load_valid     (load_valid),
        .load_index     (load_index),
        .load_data      (load_data),
        .update_valid   (update_valid),
        .update_index   (update_index),
        .update_delta_i (update_delta_i),
        .update_delta_q (update_delta_q),
        .read_en        (read_en),
        .read_index     (read_index),
        .read_i         (read_i),
        .read_q         (read_q),
        .energy_valid   (energy_valid),
        .energy         (energy),
        .abort          (1'b0),
        .lane_start     (lane_start),
        .lane_abort     (lane_abort),
        .sample_i       (sample_i),
        .sample_q       (sample_q)
    );

    // ----------------------------------------------------------------------
    // Dictionary
    // ----------------------------------------------------------------------

    // A bank word reaches the refit three edges after its access, through
    // the lane's port register, the macro and the capture register
    logic [10:0] access_stage [3];

    always_ff @(posedge clk) begin
        access_stage[0] <= {access_bank, access_addr};
        access_stage[1] <= access_stage[0];
        access_stage[2] <= access_stage[1];
    end

    function automatic logic [15:0] dictionary_word(input logic [10:0] address);
        logic [6:0] number;
        logic [3:0] sample;
        number = address[10:4];
        sample = address[3:0];
        if (number == FIRST_ATOM) begin
            return {8'sd1, 8'sd0};
        end
        if (number == SECOND_ATOM) begin
            return {8'sd1, 8'(sign(sample) * SIGN_STEP)};
        end
        return '0;
    endfunction

    assign atom_data = dictionary_word(access_stage[2]);

    function automatic int sign(input logic [3:0] sample);
        return sample[0] ? -1 : 1;
    endfunction

    // ----------------------------------------------------------------------
    // Steps
    // ----------------------------------------------------------------------

    task automatic wait_for(ref logic flag, input string what);
        int cycles;
        cycles = 0;
        while (!flag) begin
            @(posedge clk);
            cycles++;
            if (cycles > TIMEOUT) begin
                $fatal(1, "FAIL no %s within %0d cycles", what, TIMEOUT);
            end
        end
    endtask

    task automatic refit(input logic [1:0] number, input logic [6:0] picked, input logic final_pick);
        @(negedge clk);
        start = 1'b1;
        pick  = number;
        atom  = picked;
        last  = final_pick;
        @(negedge clk);
        start = 1'b0;
        wait_for(done, $sformatf("done of pick %0d", number));
        if (floor) begin
            $display("FAIL pick %0d stopped at the norm floor", number);
            errors++;
        end
    endtask

    task automatic check_amplitude(input int index, input int expected_i, input int expected_q);
        @(negedge clk);
        amp_index = 2'(index);
        #1;
        if (amp_i != 16'(expected_i) || amp_q != 16'(expected_q)) begin
            $display("FAIL target %0d amplitude (%0d, %0d), expected (%0d, %0d)",
                     index + 1, amp_i, amp_q, expected_i, expected_q);
            errors++;
        end else begin
            $display("target %0d amplitude (%0d, %0d)", index + 1, amp_i, amp_q);
        end
    endtask

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    initial begin
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // cell load
        for (int sample = 0; sample < 16; sample++) begin
            load_valid = 1'b1;
            load_index = 4'(sample);
            load_data  = {16'sh8000, 16'(sign(4'(sample)) * SIGN_STEP * SECOND_SCALE)};
            @(negedge clk);
        end
        load_valid = 1'b0;
        wait_for(energy_valid, "energy of the loaded cell");

        // pick 1, then its residual update
        refit(2'd0, FIRST_ATOM, 1'b0);
        wait_for(energy_valid, "energy after pick 1");
        repeat (40) @(negedge clk);

        // pick 2, the last
        refit(2'd1, SECOND_ATOM, 1'b1);
        repeat (40) @(negedge clk);

        // amplitudes
        solve_start = 1'b1;
        targets     = 3'd2;
        @(negedge clk);
        solve_start = 1'b0;
        wait_for(solve_done, "end of the solve");
        check_amplitude(0, -32768, 0);
        check_amplitude(1, SECOND_SCALE, 0);

        if (errors != 0) begin
            $fatal(1, "FAIL refit_saturation, %0d errors", errors);
        end
        $display("PASS refit_saturation");
        $finish;
    end

endmodule
