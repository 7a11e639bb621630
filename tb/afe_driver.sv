`timescale 1ns / 1ps

module afe_driver (
    input  longint     cycle,          // core cycles since time zero
    output logic       afe_clk,
    output logic       afe_frame,
    output logic [3:0] afe_data
);

    typedef struct {
        logic [15:0] word;
        longint      not_before;       // first core cycle at which the word may start
        realtime     not_before_time;
        int          nibbles;          // 2 cuts the word short at its second rising edge
        bit          timed;            // counted late if it starts more than slack cycles after its time
        bit          fall_frame;       // afe_frame also high with the second nibble, on a falling edge
    } item_t;

    real    half_ns = 10.0;
    real    phase_ns = 3.3;
    bit     stopped = 0;
    bit     busy = 0;
    item_t  pending [$];
    longint last_start = -1;
    longint last_end = -1;
    int     words_sent = 0;
    int     words_of_pair [4] = '{0, 0, 0, 0};
    int     late_words = 0;            // words that started more than slack cycles after their time
    int     slack = 12;

    function automatic void push(logic [1:0] pair, int sample, longint not_before, int nibbles = 4, bit timed = 1,
                                 bit fall_frame = 0);
        item_t item;
        item.word = {pair, 14'(sample)};
        item.not_before = not_before;
        item.nibbles = nibbles;
        item.not_before_time = 0;
        item.timed = timed;
        item.fall_frame = fall_frame;
        insert(item);
    endfunction

    // a word whose first nibble is captured on the rising edge at the given time
    function automatic void push_on_edge(logic [1:0] pair, int sample, realtime rising);
        item_t item;
        item.word = {pair, 14'(sample)};
        item.not_before = cycle;
        item.nibbles = 4;
        item.not_before_time = rising - half_ns - 0.5;
        item.timed = 0;
        item.fall_frame = 0;
        insert(item);
    endfunction

    // the nth rising edge of afe_clk after a time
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
        return pending.size() == 0 && !busy;
    endfunction

    // CLOCK, held low while stopped
    initial begin
        afe_clk = 0;
        #(phase_ns);
        forever begin
            #(half_ns);
            if (!stopped || afe_clk)
                afe_clk = ~afe_clk;
        end
    end

    // WORDS: the first nibble is set after a falling edge and captured on the rising edge
    initial begin
        item_t item;
        afe_frame = 0;
        afe_data = 0;
        forever begin
            @(negedge afe_clk);
            #2;
            if (pending.size() != 0 && cycle >= pending[0].not_before && $realtime >= pending[0].not_before_time) begin
                item = pending.pop_front();
                busy = 1;
                last_start = cycle;
                if (item.timed && cycle > item.not_before + slack)
                    late_words++;
                afe_frame = 1;
                afe_data = item.word[15:12];
                for (int n = 1; n < item.nibbles; n++) begin
                    if (n % 2 == 1)
                        @(posedge afe_clk);
                    else
                        @(negedge afe_clk);
                    #2;
                    afe_frame = (n == 1) && item.fall_frame;
                    afe_data = item.word[15 - 4 * n -: 4];
                end
                last_end = cycle;
                words_sent++;
                words_of_pair[item.word[15:14]]++;
                busy = 0;
            end else begin
                afe_frame = 0;
                afe_data = 4'($urandom);
            end
        end
    end

endmodule
