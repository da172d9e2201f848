# Pattern search engine, scan shift mode of the ECO revision

# Every port keeps its shift budget, so the base constraints apply as they are
source constraints/pse_shift.sdc
