// Host front end model: commands, data and completions
`timescale 1ns/1ps

module zws_tb_host (
    input  logic         clk,
    input  logic         rst_n,

    output logic         cmd_valid,
    input  logic         cmd_ready,
    output logic [63:0]  cmd_data,

    output logic         s_axis_tvalid,
    input  logic         s_axis_tready,
    output logic [255:0] s_axis_tdata,
    output logic         s_axis_tlast,

    input  logic         cpl_valid,
    output logic         cpl_ready,
    input  logic [63:0]  cpl_data
);

    import zws_tb_pkg::*;
    import zws_tb_model::*;

    // Settings changed by the tests
    int cmd_percent = 100;
    int data_percent = 100;
    int cpl_percent = 100;

    // Statistics read by the tests
    int cmd_transfers = 0;
    int completions = 0;
    longint last_cmd_cycle = 0;
    longint transfer_cycles [$];
    longint last_status [0:255];
    longint last_offset [0:255];
    int tags_busy = 0;

    Command commands [$];
    Command streams [$];
    Command current;
    int beat_index = 0;
    bit tag_busy [0:255];

    function automatic bit chance(int percent);
        return int'($urandom_range(99)) < percent;
    endfunction

    function automatic bit [255:0] beat_value(Command command, int index);
        int length = command.data[39:24];
        if (index < length * BEATS_PER_UNIT)
            return unit_beat(command.seeds[index / BEATS_PER_UNIT], index % BEATS_PER_UNIT);
        return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    endfunction

    function automatic void drop_all();
        commands.delete();
        streams.delete();
        current = null;
        beat_index = 0;
        for (int tag = 0; tag < 256; tag++) tag_busy[tag] = 0;
        tags_busy = 0;
    endfunction

    function automatic bit idle();
        return commands.size() == 0 && streams.size() == 0 && current == null && tags_busy == 0;
    endfunction

    // Upper bound on the group buffers that the queued appends can take
    function automatic int queued_groups();
        int count = 0;
        foreach (commands[index]) count += int'(commands[index].data[39:24]) / 16 + 2;
        foreach (streams[index]) count += int'(streams[index].data[39:24]) / 16 + 2;
        if (current != null) count += int'(current.data[39:24]) / 16 + 2;
        return count;
    endfunction

    // Queue an append; data_beats below 0 means exactly length x 128
    task automatic append(int unsigned zone, int length, bit finish = 0, int data_beats = -1, int tag = -1);
        if (tag < 0) begin
            while (tags_busy >= 256) @(posedge clk);
            do tag = $urandom_range(255); while (tag_busy[tag]);
        end else begin
            while (tag_busy[tag]) @(posedge clk);
        end
        tag_busy[tag] = 1;
        tags_busy++;
        commands.push_back(Command::create(zone, length, finish, data_beats, tag));
    endtask

    // Wait until every queued append has completed
    task automatic wait_idle(int limit = 200000);
        int count = 0;
        while (!idle() && count < limit) begin
            @(posedge clk);
            count++;
        end
        if (!idle()) fail($sformatf("host not idle after %0d cycles: %0d commands, %0d streams, %0d tags in flight",
                                    limit, commands.size(), streams.size(), tags_busy));
    endtask

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_all();
            cmd_valid <= 0;
            cmd_data <= '0;
            s_axis_tvalid <= 0;
            s_axis_tdata <= '0;
            s_axis_tlast <= 0;
            cpl_ready <= 0;
        end else begin
            // Command transfer assigns the append in the model
            if (cmd_valid && cmd_ready) begin
                automatic Command command = commands.pop_front();
                void'(accept_command(command.data, command.data_beats, command.seeds));
                if (command.data_beats > 0) streams.push_back(command);
                cmd_transfers++;
                last_cmd_cycle = cycle;
                transfer_cycles.push_back(cycle);
                if (transfer_cycles.size() > 64) void'(transfer_cycles.pop_front());
            end
            if (cmd_valid && !cmd_ready) begin
                cmd_valid <= 1;
            end else if (commands.size() > 0 && chance(cmd_percent)) begin
                cmd_valid <= 1;
                cmd_data <= commands[0].data;
            end else begin
                cmd_valid <= 0;
            end

            // Data beats in command order
            if (s_axis_tvalid && s_axis_tready) begin
                beat_index++;
                if (beat_index == current.data_beats) current = null;
            end
            if (current == null && streams.size() > 0) begin
                current = streams.pop_front();
                beat_index = 0;
            end
            if (s_axis_tvalid && !s_axis_tready) begin
                s_axis_tvalid <= 1;
            end else if (current != null && chance(data_percent)) begin
                s_axis_tvalid <= 1;
                s_axis_tdata <= beat_value(current, beat_index);
                s_axis_tlast <= beat_index == current.data_beats - 1;
            end else begin
                s_axis_tvalid <= 0;
            end

            // Completions, matched by tag
            if (cpl_valid) completion_visible(cpl_data);
            if (cpl_valid && cpl_ready) begin
                automatic int tag = cpl_data[7:0];
                last_status[tag] = cpl_data[15:8];
                last_offset[tag] = cpl_data[39:16];
                completion_taken(cpl_data);
                if (tag_busy[tag]) begin
                    tag_busy[tag] = 0;
                    tags_busy--;
                end
                completions++;
            end
            cpl_ready <= chance(cpl_percent);
        end
    end

endmodule
