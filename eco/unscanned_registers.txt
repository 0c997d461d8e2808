# Registers that the metal-only change puts on spare scan flops: off the scan chains, scan enable tied low
u_regs.table_mixed
