# tests/unit/toh_gating_tb.sv: draws back on unsigned bounds, so that negative bounds spread over the whole range
s/low + int'(\$urandom_range(0, high - low))/int'($urandom_range(low, high))/
