# rtl/seq_step.v: a restart taken by a pass with run cleared leaves the old state
/^        if (!run) begin$/,/^        end else if (fetched) begin$/{
/^            \/\/ a restart that passes with run cleared/d
/^            if (restart) begin$/,/^            end$/d
}
