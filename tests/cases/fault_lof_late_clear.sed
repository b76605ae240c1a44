# rtl/framer.v: LOF clears one frame late, after 243,000 words in frame
s/assign frame_long = (frame_words == LOF_WORDS);/assign frame_long = (frame_words == LOF_WORDS + 18'd9720);/
