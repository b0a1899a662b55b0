// Reference model of the staging unit
`timescale 1ns/1ps

package zws_tb_model;

    import zws_tb_pkg::*;

    // Failures and core cycle count
    int errors = 0;
    longint cycle = 0;

    function automatic void fail(string text);
        errors++;
        $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    endfunction

    // Configuration copied at RESUME
    bit [39:0] desc_base = 40'h0;
    bit [39:0] group_base = 40'h0;
    int group_buffers = 128;

    // Table before the last RESUME that moved DESC_BASE, and the accesses still due there
    bit [39:0] previous_desc_base = 40'h0;
    bit previous_open = 0;
    int previous_writes = 0;
    int previous_reads = 0;

    // DRAM contents: group buffer beats and descriptors, sparse
    bit [255:0] group_mem [int];
    bit [255:0] desc_mem [int unsigned];
    int pending_buffer_writes [0:127];
    bit buffer_held [0:127];

    // Buffers written since their last release, and those that a RESUME took out of the pool
    // while a group still used them. A grant shows only at its first write, so a test that
    // lowers GROUP_BUFFERS must do it with no append in flight.
    bit buffer_in_use [0:127];
    bit buffer_retiring [0:127];

    // Expected register counters
    int expect_corrected = 0;
    int expect_uncorrectable = 0;
    int expect_completions = 0;
    int expect_spills = 0;

    // SPILL_REFERENCE as last written, and the core's next spill reference
    int spill_reference = 0;
    int spill_next = 0;
    bit spill_reload = 1;

    class Zone;
        int unsigned number;
        int unsigned wp;
        int unsigned cap;
        bit full;
        bit held;
        int dram_error;
        bit dirty;
        bit abandoned;
        int pending;
        int unsigned history[$];
    endclass

    class Unit;
        int unsigned zone;
        int unsigned offset;
        bit [31:0] seed;
        int valid_beats;
        int tag;
        bit written;
        bit skip;
        int buffer;
    endclass

    class Expect;
        int tag;
        int unsigned zone;
        int status;
        int unsigned offset;
        longint keys[$];
        bit seen_valid;
    endclass

    class Group;
        int unsigned zone;
        int unsigned group;
        int start_unit = -1;
        int assigned_mask = 0;
        bit qlc_done;
        int covered = 0;
        int pslc_ref = -1;
        int pslc_cover = 0;
        bit abandoned;
        bit [127:0] requests[$];
    endclass

    // pSLC part that the flash scheduler holds, named by zone and spill reference
    class Part;
        int unsigned zone;
        int unsigned group;
        int reference;
        int units;
    endclass

    Zone zones [int unsigned];
    Unit units [longint];
    longint beat_keys [longint];
    Expect expected [int];
    Group groups [longint];
    Part parts [longint];

    function automatic longint part_key(int unsigned zone, int reference);
        return (longint'(zone) << 16) | longint'(reference & 16'hFFFF);
    endfunction

    // Stable unit seeds
    int unsigned seed_count = 0;

    function automatic bit [31:0] next_seed();
        seed_count++;
        return mix32(32'(seed_count) ^ 32'h5eed_0000);
    endfunction

    function automatic bit [255:0] unit_data(Unit unit, int beat);
        if (beat >= unit.valid_beats) return '0;
        return unit_beat(unit.seed, beat);
    endfunction

    function automatic Zone get_zone(int unsigned number);
        return Reference::get_zone(number);
    endfunction

    function automatic Group get_group(int unsigned zone, int unsigned group);
        return Reference::get_group(zone, group);
    endfunction

    // Set a zone's descriptor in DRAM and in the model
    function automatic void init_zone(int unsigned number, int unsigned wp, int unsigned cap,
                                      int state = ZS_OPEN);
        Reference::init_zone(number, wp, cap, state);
    endfunction

    // Set a descriptor whose group waits for the merge of a pSLC part that the flash scheduler holds
    function automatic void init_spilled_zone(int unsigned number, int unsigned wp, int unsigned cap,
                                              int reference, int units);
        Reference::init_spilled_zone(number, wp, cap, reference, units);
    endfunction

    // Rewrite a descriptor from the part that the flash scheduler holds for the zone, as
    // firmware does after an unplanned core reset. Returns 0 when it holds none.
    function automatic bit restore_zone(int unsigned number, int unsigned cap);
        return Reference::restore_zone(number, cap);
    endfunction

    function automatic Part part_of(int unsigned zone);
        foreach (parts[key])
            if (parts[key].zone == zone) return parts[key];
        return null;
    endfunction

    // Flip bits of the DRAM copy of a descriptor
    function automatic void corrupt_zone(int unsigned number, int bit_a, int bit_b, int level);
        Reference::corrupt_zone(number, bit_a, bit_b, level);
    endfunction

    // Assign an append at its command transfer; returns the expected status
    function automatic int accept_command(bit [63:0] command, int data_beats, bit [31:0] seeds[$]);
        int unsigned number = command[23:0];
        int length = command[39:24];
        int tag = command[47:40];
        bit finish = command[48];
        Zone zone = get_zone(number);
        Expect entry = new;
        entry.tag = tag;
        entry.zone = number;
        entry.offset = 0;
        if (expected.exists(tag)) fail($sformatf("bench sent tag %0d while in flight", tag));
        if (zone.abandoned) fail($sformatf("bench used abandoned zone %0d", number));
        if (length == 0) begin
            entry.status = ST_INVALID;
        end else if (!zone.held && zone.dram_error == 2) begin
            entry.status = ST_DESCRIPTOR;
            expect_uncorrectable++;
        end else begin
            if (!zone.held) begin
                zone.held = 1;
                if (zone.dram_error == 1) expect_corrected++;
                zone.dram_error = 0;
            end
            if (zone.full) begin
                entry.status = ST_ZONE_FULL;
            end else if (zone.wp + length > zone.cap) begin
                entry.status = ST_CAPACITY;
            end else begin
                entry.status = (data_beats == length * BEATS_PER_UNIT) ? ST_OK : ST_LENGTH_MISMATCH;
                entry.offset = zone.wp;
                for (int index = 0; index < length; index++) begin
                    Unit unit = new;
                    Group group;
                    int beats = data_beats - index * BEATS_PER_UNIT;
                    unit.zone = number;
                    unit.offset = zone.wp + index;
                    unit.seed = seeds[index];
                    unit.valid_beats = beats < 0 ? 0 : (beats > BEATS_PER_UNIT ? BEATS_PER_UNIT : beats);
                    unit.tag = tag;
                    unit.buffer = -1;
                    units[unit_key(number, unit.offset)] = unit;
                    if (unit.valid_beats > 0) beat_keys[longint'(unit_beat(unit.seed, 0))] = unit_key(number, unit.offset);
                    entry.keys.push_back(unit_key(number, unit.offset));
                    group = get_group(number, unit.offset >> 4);
                    if (group.start_unit < 0) group.start_unit = unit.offset & 15;
                    group.assigned_mask |= 1 << (unit.offset & 15);
                end
                zone.wp += length;
                if (zone.wp == zone.cap || finish) zone.full = 1;
                zone.dirty = 1;
                zone.history.push_back(zone.wp * 2 + zone.full);
            end
        end
        zone.pending++;
        expected[tag] = entry;
        return entry.status;
    endfunction

    // Check that every unit of an append is in DRAM
    function automatic void check_units_written(Expect entry, string when);
        foreach (entry.keys[index]) begin
            Unit unit = units[entry.keys[index]];
            if (unit.valid_beats > 0 && !unit.skip && !unit.written)
                fail($sformatf("%s of tag %0d before the write response of zone %0d offset %0d",
                               when, entry.tag, unit.zone, unit.offset));
        end
    endfunction

    function automatic void completion_visible(bit [63:0] data);
        int tag = data[7:0];
        if (!expected.exists(tag)) return;
        if (expected[tag].seen_valid) return;
        expected[tag].seen_valid = 1;
        if (expected[tag].status inside {ST_OK, ST_LENGTH_MISMATCH, ST_WRITE_ERROR})
            check_units_written(expected[tag], "completion");
    endfunction

    function automatic void completion_taken(bit [63:0] data);
        int tag = data[7:0];
        Expect entry;
        if (!expected.exists(tag)) begin
            fail($sformatf("completion for tag %0d that is not in flight (data %h)", tag, data));
            return;
        end
        entry = expected[tag];
        if (data[15:8] != entry.status || data[39:16] != entry.offset[23:0] || data[63:40] != entry.zone[23:0])
            fail($sformatf("completion tag %0d: status %0d offset %0d zone %0d, expected status %0d offset %0d zone %0d",
                           tag, data[15:8], data[39:16], data[63:40], entry.status, entry.offset, entry.zone));
        zones[entry.zone].pending--;
        expected.delete(tag);
        expect_completions++;
    endfunction

    // Address decoding of the DRAM model
    function automatic int group_buffer_of(bit [39:0] address);
        bit [40:0] relative = {1'b0, address} - {1'b0, group_base};
        if (relative[40] || relative >= 41'(128 * 65536)) return -1;
        return int'(relative >> 16);
    endfunction

    function automatic longint table_zone(bit [39:0] address, bit [39:0] base);
        bit [40:0] relative = {1'b0, address} - {1'b0, base};
        if (relative[40] || relative >= (41'd1 << 29)) return -1;
        if (relative[4:0] != 0) return -2;
        return longint'(relative >> 5);
    endfunction

    // Decode the table left at the last move as well while it is open. The two tables must
    // not overlap. One copy of each descriptor serves both, as if firmware copied a late
    // write-back across.
    function automatic longint desc_zone_of(bit [39:0] address);
        longint zone = table_zone(address, desc_base);
        if (zone == -1 && previous_open) zone = table_zone(address, previous_desc_base);
        return zone;
    endfunction

    function automatic bit in_previous_table(bit [39:0] address);
        return previous_open && table_zone(address, desc_base) == -1 &&
               table_zone(address, previous_desc_base) != -1;
    endfunction

    // Apply a drain burst at its write response
    function automatic void apply_unit_write(int buffer, int unit_index, bit [255:0] beats[$]);
        longint key;
        Unit unit;
        for (int beat = 0; beat < BEATS_PER_UNIT; beat++)
            group_mem[(buffer * 16 + unit_index) * 128 + beat] = beats[beat];
        if (beats[0] == '0) return;
        key = longint'(beats[0][63:0]);
        if (!beat_keys.exists(key)) begin
            fail($sformatf("buffer %0d unit %0d written with data of no assigned unit", buffer, unit_index));
            return;
        end
        unit = units[beat_keys[key]];
        if (unit.written && !unit.skip)
            fail($sformatf("zone %0d offset %0d written twice", unit.zone, unit.offset));
        if ((unit.offset & 15) != unit_index)
            fail($sformatf("zone %0d offset %0d written to unit %0d of buffer %0d",
                           unit.zone, unit.offset, unit_index, buffer));
        unit.written = 1;
        unit.buffer = buffer;
    endfunction

    // Compare a group buffer with the expected units
    function automatic int compare_buffer(int buffer, int unsigned zone, int unsigned group,
                                          int first, int count, string when);
        int mismatches = 0;
        for (int index = first; index < first + count; index++) begin
            longint key = unit_key(zone, group * 16 + index);
            Unit unit;
            if (!units.exists(key)) begin
                fail($sformatf("%s: zone %0d offset %0d was never assigned", when, zone, group * 16 + index));
                mismatches++;
                continue;
            end
            unit = units[key];
            if (unit.skip) continue;
            for (int beat = 0; beat < BEATS_PER_UNIT; beat++) begin
                int address = (buffer * 16 + index) * 128 + beat;
                if ((group_mem.exists(address) ? group_mem[address] : '0) != unit_data(unit, beat)) begin
                    fail($sformatf("%s: buffer %0d unit %0d beat %0d differs from zone %0d offset %0d",
                                   when, buffer, index, beat, zone, unit.offset));
                    mismatches++;
                    break;
                end
            end
        end
        return mismatches;
    endfunction

    // Check a program request when it first appears
    function automatic void program_visible(bit [127:0] request);
        int kind = request[1:0];
        int buffer = request[8:2];
        int unsigned zone = request[32:9];
        int unsigned group_number = request[52:33];
        int first = request[56:53];
        int count = request[61:57];
        bit merge = request[62];
        int merge_ref = request[78:63];
        int spill_ref = request[94:79];
        bit last = request[95];
        Group group;
        int expect_first;
        int expect_ref;
        string name = $sformatf("%s request zone %0d group %0d buffer %0d first %0d count %0d",
                                kind == 0 ? "QLC" : "pSLC", zone, group_number, buffer, first, count);
        $display("[%0d] flash: %s merge %0d ref %0d/%0d last %0d", cycle, name, merge, merge_ref, spill_ref, last);
        if (request[127:96] != 0 || kind > 1) fail($sformatf("malformed program request %h", request));
        if (buffer >= group_buffers && !buffer_retiring[buffer])
            fail($sformatf("%s names a buffer beyond GROUP_BUFFERS %0d", name, group_buffers));
        if (buffer_held[buffer]) fail($sformatf("%s names a buffer that is not released", name));
        if (pending_buffer_writes[buffer] != 0) fail($sformatf("%s with writes to its buffer outstanding", name));
        buffer_held[buffer] = 1;
        if (!groups.exists(group_key(zone, group_number))) begin
            fail($sformatf("%s for a group with no assigned units", name));
            return;
        end
        group = groups[group_key(zone, group_number)];
        group.requests.push_back(request);
        if (group.abandoned) return;
        if (count < 1 || count > 16 || first + count > 16) fail($sformatf("%s has a bad unit range", name));
        for (int index = first; index < first + count && index < 16; index++)
            if (!group.assigned_mask[index]) fail($sformatf("%s covers unassigned unit %0d", name, index));
        expect_first = group.pslc_ref >= 0 ? group.pslc_cover : group.start_unit;
        if (first != expect_first) fail($sformatf("%s, expected first unit %0d", name, expect_first));
        if (group.pslc_ref >= 0) begin
            if (!merge || merge_ref != group.pslc_ref)
                fail($sformatf("%s: merge %0d ref %0d, expected merge with ref %0d", name, merge, merge_ref, group.pslc_ref));
        end else if (merge) begin
            fail($sformatf("%s has merge set with no earlier spill", name));
        end
        if (kind == 0) begin
            Zone owner = zones[zone];
            bit expect_last = owner.full && owner.wp == group_number * 16 + first + count;
            if (group.qlc_done) fail($sformatf("%s for a group already programmed", name));
            if (spill_ref != 0) fail($sformatf("%s carries spill reference %0d", name, spill_ref));
            if (first + count < 16 && !expect_last) fail($sformatf("%s ends before the group is complete", name));
            if (last != expect_last) fail($sformatf("%s: last %0d, expected %0d", name, last, expect_last));
            group.qlc_done = 1;
        end else begin
            // The count steps over the reference that the request merges
            expect_ref = spill_next;
            if (group.pslc_ref == expect_ref) expect_ref = (expect_ref + 1) & 16'hFFFF;
            if (spill_ref != expect_ref)
                fail($sformatf("%s: spill reference %0d, expected %0d", name, spill_ref, expect_ref));
            if (first + count >= 16) fail($sformatf("%s spills a complete group", name));
            spill_next = (expect_ref + 1) & 16'hFFFF;
            expect_spills++;
            group.pslc_ref = spill_ref;
        end
        group.covered = first + count;
        if (kind == 1) group.pslc_cover = first + count;
        void'(compare_buffer(buffer, zone, group_number, first, count, name));
    endfunction

    // Track pSLC parts at the transfer of a request. The part that a request merges still
    // waits at that edge, so the new name is checked before the merge removes it.
    function automatic void program_taken(bit [127:0] request);
        int kind = request[1:0];
        int unsigned zone = request[32:9];
        int first = request[56:53];
        int count = request[61:57];
        bit merge = request[62];
        int merge_ref = request[78:63];
        int spill_ref = request[94:79];
        int waiting = 0;
        string name = $sformatf("%s request zone %0d buffer %0d", kind == 0 ? "QLC" : "pSLC", zone, request[8:2]);
        if (kind == 1 && parts.exists(part_key(zone, spill_ref)))
            fail($sformatf("%s takes spill reference %0d, the name of a waiting part", name, spill_ref));
        if (merge) begin
            if (parts.exists(part_key(zone, merge_ref))) parts.delete(part_key(zone, merge_ref));
            else fail($sformatf("%s merges reference %0d, which names no waiting part of the zone", name, merge_ref));
        end
        if (kind == 1) begin
            Part part = new;
            part.zone = zone;
            part.group = request[52:33];
            part.reference = spill_ref;
            part.units = first + count;
            parts[part_key(zone, spill_ref)] = part;
        end
        foreach (parts[key]) if (parts[key].zone == zone) waiting++;
        if (waiting > 1) fail($sformatf("zone %0d has %0d pSLC parts waiting", zone, waiting));
    endfunction

    // Check a buffer again when the flash scheduler reads it
    function automatic void program_read(bit [127:0] request);
        int unsigned zone = request[32:9];
        int unsigned group_number = request[52:33];
        longint key = group_key(zone, group_number);
        if (groups.exists(key) && groups[key].abandoned) return;
        void'(compare_buffer(request[8:2], zone, group_number, request[56:53], request[61:57],
                             $sformatf("flash read of buffer %0d", request[8:2])));
    endfunction

    // Release a buffer and clear it so that a stale read shows
    function automatic void release_buffer(int buffer);
        buffer_held[buffer] = 0;
        buffer_in_use[buffer] = 0;
        buffer_retiring[buffer] = 0;
        for (int index = 0; index < 2048; index++)
            group_mem.delete(buffer * 2048 + index);
    endfunction

    // Check a descriptor written back to DRAM
    function automatic void check_writeback(int unsigned number, bit [255:0] beat);
        desc_t desc;
        bit clean;
        int result = desc_decode(beat, desc, clean);
        Zone zone;
        bit found = 0;
        if (result != 0 || !clean) fail($sformatf("zone %0d descriptor written with a bad codeword %h", number, beat));
        if (!zones.exists(number)) begin
            fail($sformatf("write-back of zone %0d that was never used", number));
            return;
        end
        zone = zones[number];
        if (zone.abandoned) return;
        foreach (zone.history[index])
            if (zone.history[index] == desc.wp * 2 + (desc.state >= ZS_FULL)) found = 1;
        if (desc.cap != zone.cap || !found)
            fail($sformatf("zone %0d written back with pointer %0d capacity %0d state %0d, not a state it had",
                           number, desc.wp, desc.cap, desc.state));
    endfunction

    // Check the DRAM descriptors after a flush
    function automatic void check_flushed();
        Reference::check_flushed();
    endfunction

    // Check that every assigned unit reached flash or a spill
    function automatic void check_groups_programmed();
        Reference::check_groups_programmed();
    endfunction

    // Core reset: drop everything in flight
    function automatic void core_reset();
        Reference::core_reset();
    endfunction

    // Set the pool at every RESUME, and the spill reference at the first after a core reset
    function automatic void resume_core();
        Reference::resume_core();
    endfunction

    // An append as the host model sends it, with one data seed per unit
    class Command;
        bit [63:0] data;
        int data_beats;
        bit [31:0] seeds [$];

        // Data beats below 0 mean exactly length x 128
        static function Command create(int unsigned zone, int length, bit finish, int data_beats, int tag);
            Command command = new;
            int units;
            if (data_beats < 0) data_beats = length * BEATS_PER_UNIT;
            command.data = make_command(zone, length, tag, finish);
            command.data_beats = data_beats;
            units = (data_beats + BEATS_PER_UNIT - 1) / BEATS_PER_UNIT;
            if (length > units) units = length;
            for (int index = 0; index < units; index++) command.seeds.push_back(next_seed());
            return command;
        endfunction
    endclass

    // Model steps with loops, compiled once as class methods rather than copied into every caller
    class Reference;

        static function automatic Zone get_zone(int unsigned number);
            if (!zones.exists(number)) begin
                Zone zone = new;
                desc_t desc;
                bit clean;
                void'(desc_decode(desc_mem.exists(number) ? desc_mem[number] : '0, desc, clean));
                zone.number = number;
                zone.wp = desc.wp;
                zone.cap = desc.cap;
                zone.full = desc.state >= ZS_FULL;
                zone.history.push_back(zone.wp * 2 + zone.full);
                zones[number] = zone;
            end
            return zones[number];
        endfunction

        static function automatic Group get_group(int unsigned zone, int unsigned group);
            longint key = group_key(zone, group);
            if (!groups.exists(key)) begin
                Group entry = new;
                entry.zone = zone;
                entry.group = group;
                groups[key] = entry;
            end
            return groups[key];
        endfunction

        static function automatic void init_zone(int unsigned number, int unsigned wp, int unsigned cap,
                                                 int state = ZS_OPEN);
            desc_t desc = '{wp: wp, cap: cap, state: state, spill_valid: 0, spill_ref: 0, spill_units: 0};
            Zone zone;
            desc_mem[number] = desc_encode(desc);
            if (zones.exists(number)) zones.delete(number);

            // A fresh descriptor drops the pSLC part of the zone
            begin
                Part part = part_of(number);
                if (part != null) parts.delete(part_key(number, part.reference));
            end
            zone = get_zone(number);
            zone.dram_error = 0;
        endfunction

        static function automatic void init_spilled_zone(int unsigned number, int unsigned wp, int unsigned cap,
                                                         int reference, int units);
            desc_t desc = '{wp: wp, cap: cap, state: ZS_OPEN, spill_valid: 1, spill_ref: reference,
                            spill_units: units};
            Group group = new;
            Part part = new;
            init_zone(number, wp, cap);
            desc_mem[number] = desc_encode(desc);

            // Units before the write pointer are in pSLC under the reference
            group.zone = number;
            group.group = wp >> 4;
            group.start_unit = 0;
            group.assigned_mask = (1 << units) - 1;
            group.covered = units;
            group.pslc_ref = reference;
            group.pslc_cover = units;
            groups[group_key(number, wp >> 4)] = group;
            part.zone = number;
            part.group = wp >> 4;
            part.reference = reference;
            part.units = units;
            parts[part_key(number, reference)] = part;
        endfunction

        static function automatic bit restore_zone(int unsigned number, int unsigned cap);
            Part part = part_of(number);
            if (part == null) return 0;
            init_spilled_zone(number, part.group * 16 + part.units, cap, part.reference, part.units);
            return 1;
        endfunction

        static function automatic void corrupt_zone(int unsigned number, int bit_a, int bit_b, int level);
            desc_mem[number][bit_a] ^= 1'b1;
            if (bit_b >= 0) desc_mem[number][bit_b] ^= 1'b1;
            get_zone(number).dram_error = level;
        endfunction

        static function automatic void check_flushed();
            foreach (zones[number]) begin
                Zone zone = zones[number];
                desc_t desc;
                bit clean;
                int result;
                if (zone.abandoned || !zone.held) continue;
                result = desc_decode(desc_mem.exists(number) ? desc_mem[number] : '0, desc, clean);
                if (result != 0 || !clean) fail($sformatf("zone %0d descriptor has a bad codeword after flush", number));
                if (desc.wp != zone.wp || desc.cap != zone.cap || (desc.state >= ZS_FULL) != zone.full)
                    fail($sformatf("zone %0d after flush: pointer %0d capacity %0d state %0d, expected %0d %0d full %0d",
                                   number, desc.wp, desc.cap, desc.state, zone.wp, zone.cap, zone.full));
                if ((zone.wp & 15) != 0 && !zone.full && groups.exists(group_key(number, zone.wp >> 4))) begin
                    Group group = groups[group_key(number, zone.wp >> 4)];
                    if (group.start_unit == 0 &&
                        (!desc.spill_valid || desc.spill_ref != group.pslc_ref || desc.spill_units != (zone.wp & 15)))
                        fail($sformatf("zone %0d after flush: spill %0d ref %0d units %0d, expected ref %0d units %0d",
                                       number, desc.spill_valid, desc.spill_ref, desc.spill_units,
                                       group.pslc_ref, zone.wp & 15));
                end
                zone.dirty = 0;
            end
        endfunction

        static function automatic void check_groups_programmed();
            foreach (groups[key]) begin
                Group group = groups[key];
                int top = 0;
                if (group.abandoned || group.assigned_mask == 0) continue;
                for (int index = 0; index < 16; index++) if (group.assigned_mask[index]) top = index + 1;
                if (group.covered < top)
                    fail($sformatf("zone %0d group %0d: units up to %0d assigned, %0d programmed or spilled",
                                   group.zone, group.group, top, group.covered));
            end
        endfunction

        static function automatic void core_reset();
            foreach (expected[tag]) begin
                zones[expected[tag].zone].abandoned = 1;
            end
            expected.delete();
            foreach (zones[number]) begin
                if (zones[number].dirty) zones[number].abandoned = 1;
                zones[number].held = 0;
                zones[number].pending = 0;
            end
            foreach (groups[key]) begin
                Group group = groups[key];
                int top = 0;
                for (int index = 0; index < 16; index++) if (group.assigned_mask[index]) top = index + 1;
                if (group.covered < top || zones[group.zone].abandoned) group.abandoned = 1;
            end
            for (int buffer = 0; buffer < 128; buffer++) begin
                buffer_held[buffer] = 0;
                buffer_in_use[buffer] = 0;
                buffer_retiring[buffer] = 0;
                pending_buffer_writes[buffer] = 0;
            end
            expect_corrected = 0;
            expect_uncorrectable = 0;
            expect_completions = 0;
            expect_spills = 0;
            spill_reload = 1;
        endfunction

        static function automatic void resume_core();
            for (int buffer = 0; buffer < 128; buffer++)
                buffer_retiring[buffer] = buffer >= group_buffers && buffer_in_use[buffer];
            if (spill_reload) spill_next = spill_reference;
            spill_reload = 0;
        endfunction
    endclass

    // Register accesses, queued for the port driver in zws_tb_regs
    class RegisterAccess;
        bit write;
        bit [11:0] address;
        bit [31:0] wdata;
        bit [31:0] rdata;
        bit done;
        bit finished;
    endclass

    // Static tasks are compiled once, where module tasks would be copied into every caller
    class RegisterPort;
        static RegisterAccess requests [$];

        static task automatic access(bit write, bit [11:0] address, bit [31:0] wdata,
                                     output bit [31:0] rdata, output bit done);
            RegisterAccess request = new;
            request.write = write;
            request.address = address;
            request.wdata = wdata;
            requests.push_back(request);
            wait (request.finished);
            rdata = request.rdata;
            done = request.done;
        endtask

        static task automatic write(bit [11:0] address, bit [31:0] data);
            bit [31:0] unused;
            bit done;
            access(1, address, data, unused, done);
            if (!done) fail($sformatf("register write to %h abandoned", address));
        endtask

        static task automatic read(bit [11:0] address, output bit [31:0] data);
            bit done;
            access(0, address, '0, data, done);
            if (!done) fail($sformatf("register read of %h abandoned", address));
        endtask

        static task automatic check(bit [11:0] address, bit [31:0] value, bit [31:0] mask);
            bit [31:0] data;
            read(address, data);
            if ((data & mask) != (value & mask))
                fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
        endtask

        // Poll STATUS for a bit pattern
        static task automatic wait_status(bit [31:0] value, bit [31:0] mask, int limit);
            bit [31:0] data;
            for (int count = 0; count < limit; count++) begin
                read(REG_STATUS, data);
                if ((data & mask) == value) return;
            end
            fail($sformatf("STATUS reads %h, waited for %h under mask %h", data, value, mask));
        endtask
    endclass

endpackage
