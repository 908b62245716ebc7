# ============================================================================
# config.mk : a2a_slice sources and macros for make
# ============================================================================

a2a_slice.RTL    := rtl/a2a_pkg.sv $(filter-out rtl/a2a_pkg.sv,$(sort $(wildcard rtl/*.sv)))
a2a_slice.MACROS := fakeram_256x128 fakeregfile_128x64
a2a_slice.BLOCKS :=
# At most half of release 1.2's hold buffers (make a2a_slice.hold-check)
a2a_slice.MAX_HOLD := 3133
