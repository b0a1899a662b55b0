// Testbench package for zws_top
`timescale 1ns/1ps

package zws_tb_pkg;

    localparam int BEATS_PER_UNIT = 128;
    localparam int UNITS_PER_GROUP = 16;

    // Completion status codes
    localparam int ST_OK              = 0;
    localparam int ST_ZONE_FULL       = 1;
    localparam int ST_CAPACITY        = 2;
    localparam int ST_LENGTH_MISMATCH = 3;
    localparam int ST_DESCRIPTOR      = 4;
    localparam int ST_WRITE_ERROR     = 5;
    localparam int ST_INVALID         = 6;

    // Register map
    localparam bit [11:0] REG_ID                = 12'h000;
    localparam bit [11:0] REG_CONTROL           = 12'h004;
    localparam bit [11:0] REG_STATUS            = 12'h008;
    localparam bit [11:0] REG_FREE_BUFFERS      = 12'h00C;
    localparam bit [11:0] REG_DESC_BASE_LO      = 12'h010;
    localparam bit [11:0] REG_DESC_BASE_HI      = 12'h014;
    localparam bit [11:0] REG_GROUP_BASE_LO     = 12'h018;
    localparam bit [11:0] REG_GROUP_BASE_HI     = 12'h01C;
    localparam bit [11:0] REG_GROUP_BUFFERS     = 12'h020;
    localparam bit [11:0] REG_SPILL_REFERENCE   = 12'h024;
    localparam bit [11:0] REG_ECC_CORRECTED     = 12'h030;
    localparam bit [11:0] REG_ECC_UNCORRECTABLE = 12'h034;
    localparam bit [11:0] REG_COMPLETIONS       = 12'h038;
    localparam bit [11:0] REG_SPILLS            = 12'h03C;

    localparam bit [31:0] ID_VALUE = 32'h5A57_0001;
    localparam bit [31:0] CONTROL_RESUME = 32'h1;
    localparam bit [31:0] CONTROL_FLUSH = 32'h2;

    // Early release modes of the flash scheduler model. A release of the buffer is sent up to
    // the edge after which prog_valid rises (EARLY_RISE), at an edge while the request is offered
    // with prog_ready low (EARLY_OFFERED), or at the edge that transfers it (EARLY_SAME_EDGE).
    localparam int EARLY_NONE = 0;
    localparam int EARLY_RISE = 1;
    localparam int EARLY_OFFERED = 2;
    localparam int EARLY_SAME_EDGE = 3;

    // Zone states in a descriptor
    localparam int ZS_EMPTY = 0;
    localparam int ZS_OPEN = 1;
    localparam int ZS_FULL = 2;
    localparam int ZS_FULL_ALT = 3;

    typedef struct packed {
        bit [1:0]  kind;
        bit [6:0]  buffer;
        bit [23:0] zone;
        bit [19:0] group;
        bit [3:0]  first_unit;
        bit [4:0]  unit_count;
        bit        merge;
        bit [15:0] merge_ref;
        bit [15:0] spill_ref;
        bit        last;
        bit [31:0] reserved;
    } prog_fields_t;

    typedef struct {
        int unsigned wp;
        int unsigned cap;
        int          state;
        bit          spill_valid;
        int unsigned spill_ref;
        int unsigned spill_units;
    } desc_t;

    // Check masks: bit k of the syndrome covers the positions whose number has bit k set
    localparam bit [63:0] CHECK_MASK [6] = '{
        64'hAAAA_AAAA_AAAA_AAAA, 64'hCCCC_CCCC_CCCC_CCCC, 64'hF0F0_F0F0_F0F0_F0F0,
        64'hFF00_FF00_FF00_FF00, 64'hFFFF_0000_FFFF_0000, 64'hFFFF_FFFF_0000_0000
    };

    function automatic bit [5:0] secded_syndrome(bit [63:0] word);
        bit [5:0] syndrome;
        syndrome[0] = ^(word & CHECK_MASK[0]);
        syndrome[1] = ^(word & CHECK_MASK[1]);
        syndrome[2] = ^(word & CHECK_MASK[2]);
        syndrome[3] = ^(word & CHECK_MASK[3]);
        syndrome[4] = ^(word & CHECK_MASK[4]);
        syndrome[5] = ^(word & CHECK_MASK[5]);
        return syndrome;
    endfunction

    // Data bits fill positions 3, 5 to 7, 9 to 15, 17 to 31 and 33 to 63
    function automatic bit [63:0] secded_encode(bit [56:0] data);
        bit [63:0] word = {data[56:26], 1'b0, data[25:11], 1'b0, data[10:4], 1'b0, data[3:1], 1'b0, data[0], 3'b0};
        bit [5:0] syndrome = secded_syndrome(word);
        word[1] = syndrome[0];
        word[2] = syndrome[1];
        word[4] = syndrome[2];
        word[8] = syndrome[3];
        word[16] = syndrome[4];
        word[32] = syndrome[5];
        word[0] = ^word;
        return word;
    endfunction

    // Decode one codeword: 0 clean, 1 corrected, 2 uncorrectable
    function automatic int secded_decode(input bit [63:0] word, output bit [56:0] data);
        bit [5:0] syndrome = secded_syndrome(word);
        int result = 0;
        if (^word) begin
            word[syndrome] = ~word[syndrome];
            result = 1;
        end else if (syndrome != 0) begin
            result = 2;
        end
        data = {word[63:33], word[31:17], word[15:9], word[7:5], word[3]};
        return result;
    endfunction

    function automatic bit [255:0] desc_encode(desc_t desc);
        bit [56:0] word0 = '0;
        bit [56:0] word1 = '0;
        word0[23:0] = desc.wp[23:0];
        word0[47:24] = desc.cap[23:0];
        word0[49:48] = desc.state[1:0];
        word1[0] = desc.spill_valid;
        word1[16:1] = desc.spill_ref[15:0];
        word1[21:17] = desc.spill_units[4:0];
        return {128'b0, secded_encode(word1), secded_encode(word0)};
    endfunction

    // Decode a descriptor beat; returns the worse codeword result
    function automatic int desc_decode(input bit [255:0] beat, output desc_t desc,
                                       output bit fields_clean);
        bit [56:0] word0;
        bit [56:0] word1;
        int result0 = secded_decode(beat[63:0], word0);
        int result1 = secded_decode(beat[127:64], word1);
        desc.wp = word0[23:0];
        desc.cap = word0[47:24];
        desc.state = word0[49:48];
        desc.spill_valid = word1[0];
        desc.spill_ref = word1[16:1];
        desc.spill_units = word1[21:17];
        fields_clean = (word0[56:50] == 0) && (word1[56:22] == 0) && (beat[255:128] == 0);
        return (result0 > result1) ? result0 : result1;
    endfunction

    // Integer mixer for data patterns
    function automatic bit [31:0] mix32(bit [31:0] value);
        value ^= value >> 16;
        value *= 32'h7feb_352d;
        value ^= value >> 15;
        value *= 32'h846c_a68b;
        value ^= value >> 16;
        return value;
    endfunction

    function automatic bit [31:0] unit_seed(bit [31:0] base, int index);
        return mix32(base ^ (32'h9e37_79b9 * (index + 1)));
    endfunction

    function automatic bit [255:0] unit_beat(bit [31:0] seed, int beat);
        bit [255:0] data;
        for (int word = 0; word < 8; word++) begin
            data[32*word +: 32] = mix32(seed + 32'(beat * 8 + word) * 32'h0100_0193);
        end
        return data;
    endfunction

    function automatic longint unit_key(int unsigned zone, int unsigned offset);
        return (longint'(zone) << 24) | longint'(offset & 24'hFF_FFFF);
    endfunction

    function automatic longint group_key(int unsigned zone, int unsigned group);
        return (longint'(zone) << 20) | longint'(group & 20'hF_FFFF);
    endfunction

    function automatic bit [63:0] make_command(int unsigned zone, int length, int tag, bit finish);
        bit [63:0] command = '0;
        command[23:0] = zone[23:0];
        command[39:24] = length[15:0];
        command[47:40] = tag[7:0];
        command[48] = finish;
        return command;
    endfunction

endpackage
