# rtl/los_detect.v: the LOS flip-flop left out of reset
0,/los <= 1'b0;/s//los <= los;/
