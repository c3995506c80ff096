# Team tools for the ECO of release 1.2

# Router steps of the ECO stage
ECO12_HOOKS      := tools/eco12_hooks.tcl
