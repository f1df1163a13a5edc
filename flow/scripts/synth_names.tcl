# Stage registers keep their RTL names. The clean-up after reading merges a register's output with
# the wires that it feeds, and the cell naming in synthesis would then take one of those names, so
# the stage registers' outputs are kept and win. The stage balance is measured on these prefixes.
# stage_name marks the wires, so that synthesis can drop their keep once the registers are named.
select -set stage_regs t:*dff* %co:+\[Q\] t:*dff* %d \
    w:pre_* w:coef_* %u w:mul_* %u w:acc_* %u w:sum_* %u w:rnd_* %u w:gain_* %u w:fft_q* %u %i
setattr -set keep 1 @stage_regs
setattr -set stage_name 1 @stage_regs
