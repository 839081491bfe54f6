# ============================================================================
# rtl_sim_equiv_output_inverted.py : ib_tx_desc_data[12] inverted at its driver
# ============================================================================
# Bit 12 is wired from the E2I output register of bit 14, so it has no
# register of its own.

port   = module.wire(ys.IdString("\\ib_tx_desc_data"))
target = ys.SigSpec(port, 12, 1)

driver = None
for cell in module.cells_.values():
    for pin, signal in cell.connections().items():
        if cell.output(pin) and any(bit.wire is not None and bit.wire.name == port.name and bit.offset == 12
                                    for bit in signal.bits()):
            driver = (cell, pin, signal)
if driver is None:
    raise RuntimeError("no cell drives ib_tx_desc_data[12]")

cell, pin, signal = driver
inverted = ys.SigSpec(module.addWire(ys.IdString("\\case_output_inverted"), 1))
signal.replace(target, inverted)
cell.setPort(pin, signal)
module.addNot(ys.IdString("\\case_inverter"), inverted, target)
