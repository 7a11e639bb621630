`timescale 1ns / 1ps

module framer_driver (
    input  longint     cycle,          // core cycles since time zero
    output logic       fr_clk,
    output logic       fr_valid,
    output logic [1:0] fr_pair,
    output logic [4:0] fr_sym
);

    typedef struct {
        logic [1:0] pair;
        logic [4:0] code;
        longint     not_before;
        realtime    not_before_time;
        bit         timed;
    } item_t;

    real    half_ns = 20.0;
    real    phase_ns = 7.9;
    bit     stopped = 0;
    item_t  pending [$];
    longint last_start = -1;
    int     symbols_sent = 0;
    int     late_symbols = 0;
    int     slack = 12;

    function automatic void push(logic [1:0] pair, int level, longint not_before, bit timed = 1);
        item_t item;
        item.pair = pair;
        item.code = 5'((level + 31) / 2);
        item.not_before = not_before;
        item.not_before_time = 0;
        item.timed = timed;
        insert(item);
    endfunction

    // a symbol captured on the rising edge at the given time
    function automatic void push_on_edge(logic [1:0] pair, int level, realtime rising);
        item_t item;
        item.pair = pair;
        item.code = 5'((level + 31) / 2);
        item.not_before = cycle;
        item.not_before_time = rising - 2.0 * half_ns - 0.5;
        item.timed = 0;
        insert(item);
    endfunction

    // the nth rising edge of fr_clk after a time
    function automatic realtime rising_after(realtime t, int n);
        real first;
        longint k;
        first = phase_ns + half_ns;
        k = longint'($floor((t - first) / (2.0 * half_ns))) + 1;
        if (k < 0)
            k = 0;
        return first + 2.0 * half_ns * real'(k + n - 1);
    endfunction

    // the queue stays in time order, items of one time in the order pushed
    function automatic void insert(item_t item);
        int place;
        place = pending.size();
        while (place > 0 && pending[place - 1].not_before > item.not_before)
            place--;
        pending.insert(place, item);
    endfunction

    function automatic void flush();
        pending.delete();
    endfunction

    function automatic bit idle();
        return pending.size() == 0;
    endfunction

    // CLOCK, held low while stopped
    initial begin
        fr_clk = 0;
        #(phase_ns);
        forever begin
            #(half_ns);
            if (!stopped || fr_clk)
                fr_clk = ~fr_clk;
        end
    end

    // SYMBOLS, set after a rising edge and captured on the next
    initial begin
        item_t item;
        fr_valid = 0;
        fr_pair = 0;
        fr_sym = 0;
        forever begin
            @(posedge fr_clk);
            #2;
            if (pending.size() != 0 && cycle >= pending[0].not_before && $realtime >= pending[0].not_before_time) begin
                item = pending.pop_front();
                last_start = cycle;
                if (item.timed && cycle > item.not_before + slack)
                    late_symbols++;
                fr_valid = 1;
                fr_pair = item.pair;
                fr_sym = item.code;
                symbols_sent++;
            end else begin
                fr_valid = 0;
                fr_pair = 2'($urandom);
                fr_sym = 5'($urandom);
            end
        end
    end

endmodule
