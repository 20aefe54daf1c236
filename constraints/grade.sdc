# SPEED GRADE
# The clk_core period of this grade. design.json's period_ns and target_ns must equal it,
# since the bench, the power runs and the project's checks take the period from there.
set grade_period 6.25
