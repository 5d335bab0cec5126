# ======================================================================
# backend.tcl: tile settings from clock tree to GDS
# ======================================================================

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

set port_buffer_cell  BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# LVT buffers keep the insertion delay near 200 ps at SS against 300 with
# RVT. The 5% derates act on every ps of it that two registers do not
# share, and the out_ ports had no window left between hold and setup
# with the RVT tree. Below the root the buffers stop at BUFx8, since
# BUFx12f leaves beside the hop output buffers took the VDD drop at g1200
# over the tile's 0.3% share.
set cts_root_buffer   BUFx12f_ASAP7_75t_L
set cts_buffers       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# Margins in ps. Flat timing at the top reads hold inside the tile 4 to 6
# ps worse than the tile alone. The out_ ports leave a window of about 20
# ps between hold at FF and setup at SS, which both margins come out of.
set setup_margin      4
set hold_margin       6

# Every chain link runs from one flop's QN straight into the next SI, and
# about 5,000 of them need padding at FF, more than the default cap of a
# fifth of the cell count allows.
set hold_buffer_percent 40

# ----------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------

# Each flavour's own fillers, because a gap beside an LVT cell takes an
# LVT filler to keep the implant whole.
set fill_cells {}
foreach flavor $vt_flavors {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
