[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_counters.u_clear_sync.d"]
reason = "The log clear request is a flop on ring_clk and enters clk through its own two-flop llc_sync (Interface chapter, section Error log)."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_registers.u_clear_sync.d"]
reason = "The log clear acknowledge is a flop on clk and enters ring_clk through its own two-flop llc_sync (Interface chapter, section Error log)."

[[crossing]]
scheme = "qualified"
from = ["u_regs.clear_value"]
to = ["u_regs.u_counters.log", "u_regs.u_counters.overflow"]
reason = "The ring writes the clear value together with the request and holds it until the acknowledge returns, as it does the inject fields. The core compares it with the log only while the request out of u_counters.u_clear_sync is high and not yet acknowledged (Interface chapter, section Error log)."
