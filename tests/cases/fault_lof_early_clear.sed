# rtl/framer.v: LOF clears one frame early, after 223,560 words in frame
s/assign frame_long = (frame_words == LOF_WORDS);/assign frame_long = (frame_words == LOF_WORDS - 18'd9720);/
