# CROSSTALK CURES OFF
# laypnr's repair also buffers nets against switching neighbours, on inputs of
# blocks and on wires over them, which no limit of this design asks for. At a
# top with hardened blocks that took 17,000 buffers and overflowed global
# routing. The setting is kept in the database for every later step.
set_signoff_parts -noise_cures 0
