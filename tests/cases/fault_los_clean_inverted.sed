# rtl/los_detect.v: the clean flag read inverted, in its own hold as where it clears LOS
s/^            clean <= 1'b1;$/            clean <= 1'b1;\
        end else begin\
            clean <= !clean;/
s/end else if (fr_pair \&\& clean) begin/end else if (fr_pair \&\& !clean) begin/
