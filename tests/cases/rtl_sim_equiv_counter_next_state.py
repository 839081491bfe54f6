# ============================================================================
# rtl_sim_equiv_counter_next_state.py : one event counter bit, next state inverted
# ============================================================================
# The event counters are among the registers that the sign-off command's
# RTL check reports as differing.

register = module.cell(ys.IdString("\\u_regs.counter[1][3]_reg"))
if register is None:
    raise RuntimeError("no register u_regs.counter[1][3]_reg")

data     = register.getPort(ys.IdString("\\D"))
inverted = ys.SigSpec(module.addWire(ys.IdString("\\case_next_state_inverted"), 1))
module.addNot(ys.IdString("\\case_inverter"), data, inverted)
register.setPort(ys.IdString("\\D"), inverted)
