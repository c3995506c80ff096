# Layout settings of the eight-lane derivative
# Read after flow/settings.tcl, whose values stand unless set here.

# Outline
# Release 1.0's rule at the derivative's own synthesis: core = (cells + macros + taps) / 0.62,
# portrait at 1.5, width a whole number of sites and height a whole number of rows, with the
# same 1.08 um margin to the die edge. The run record Eight-lane derivative: trial and outline
# derives the figures.
set core_width 199.908
set core_height 299.700


# Scan enable
# At eight lanes a chain holds 1,275 flops. Runs of 30 give each chain buffer 43 leaf buffers,
# as release 1.0's 1,064 flops in runs of 24 did; 54 leaves left the slew at the far leaves of
# one chain 16 ps over the limit at SS.
set scan_enable_leaf_fanout 30
