# The repair stages time as sign-off reads the layout: the clock-gate share, early and coupling margins,
# stacked vias and port budgets on the clock tree.
set_signoff_aim
