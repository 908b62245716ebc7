# ============================================================================
# config.mk : a2a_top sources and hardened blocks for make
# ============================================================================

# The slice's sources stay in the list: synthesis reads a2a_slice as a black
# box, because it is a hardened block of this level.
a2a_top.RTL    := rtl/a2a_pkg.sv $(filter-out rtl/a2a_pkg.sv,$(sort $(wildcard rtl/*.sv)))
a2a_top.MACROS :=
a2a_top.BLOCKS := a2a_slice
# At most half of release 1.2's hold buffers (make a2a_top.hold-check)
a2a_top.MAX_HOLD := 3427
