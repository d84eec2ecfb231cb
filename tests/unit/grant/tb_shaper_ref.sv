// ==========================================================================
// tb_shaper_ref.sv    Reference arithmetic of the shaper word
// ==========================================================================

package tb_shaper_ref;

    // Shaper word fields
    function automatic logic [63:0] pack_word(
        input longint tokens,
        input int     rate,
        input int     recip,
        input int     burst,
        input int     last
    );
        logic [17:0] tokens_bits;
        tokens_bits = tokens[17:0];
        pack_word   = {tokens_bits, rate[12:0], recip[11:0], burst[6:0], last[12:0], 1'b0};
    endfunction

    function automatic longint word_tokens(input logic [63:0] word);
        word_tokens = longint'($signed(word[63:46]));
    endfunction

    // Refill and test at residential time t
    function automatic void check(
        input  logic [63:0] word,
        input  int          t,
        output bit          allow,
        output longint      refill
    );
        longint tokens;
        longint rate;
        longint elapsed;
        longint sum;
        tokens  = word_tokens(word);
        rate    = longint'(word[45:33]);
        elapsed = longint'((t - int'(word[13:1])) & 8191);
        sum     = tokens * 8 + rate * elapsed;
        allow   = (sum >= 0);
        refill  = sum >>> 3;
    endfunction

    // Clamp, debit, next key and the word written back
    function automatic void commit(
        input  logic [63:0] word,
        input  int          t,
        input  bit          allow,
        input  longint      refill,
        input  int          length,
        output logic [63:0] next_word,
        output int          key
    );
        longint cap;
        longint tokens;
        longint recip;
        longint lead;
        cap    = longint'(word[20:14]) * 1024;
        tokens = (refill > cap) ? cap : refill;
        if (allow) begin
            tokens = tokens - length;
        end
        recip = longint'(word[32:21]);
        if (tokens >= 0) begin
            key = t & 8191;
        end else if (recip == 0) begin
            key = (t + 2048) & 8191;
        end else begin
            lead = ((-tokens) * recip + 1023) / 1024;
            if (lead > 2048) begin
                lead = 2048;
            end
            key = int'((t + lead) & 8191);
        end
        next_word = pack_word(tokens, int'(word[45:33]), int'(word[32:21]), int'(word[20:14]), t);
    endfunction

endpackage
