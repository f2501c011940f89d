# ============================================================
# mutant_miter.py
# Miter of a unit and its mutant, as AIGER
# ============================================================
#
# The unit comes from the environment: MUTANT_TOP, MUTANT_CLOCK, MUTANT_HELD
# (an input held at 0), MUTANT_CELLS (the clock gate cell as a black box),
# MUTANT_GOLDEN and MUTANT_MUTATED (the two file lists).

import os

from pyosys import libyosys as ys

# ------------------------------------------------------------
# Unit
# ------------------------------------------------------------
top = os.environ["MUTANT_TOP"]
clock_name = os.environ["MUTANT_CLOCK"]
held = os.environ["MUTANT_HELD"]
cells = os.environ["MUTANT_CELLS"]
golden_files = os.environ["MUTANT_GOLDEN"].split()
mutated_files = os.environ["MUTANT_MUTATED"].split()

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


# ------------------------------------------------------------
# Clock gates as enables
# ------------------------------------------------------------
# Each flop behind a clock gate becomes a flop on the gate's clock with the
# gate's enable, as the gate's latch holds the enable of the cycle before
# the edge. A flop of any other kind behind a gate stops the run.
def signal(cell, port):
    return ys.log_signal(cell.getPort(ys.IdString(port)))


def gates_as_enables(module):
    gates = {}
    for cell in list(module.cells_.values()):
        if cell.type.str() == "\\ICGx1_ASAP7_75t_R":
            gates[signal(cell, "\\GCLK")] = cell

    count = 0
    for cell in list(module.cells_.values()):
        if not cell.hasPort(ys.IdString("\\CLK")) or cell.type.str() == "\\ICGx1_ASAP7_75t_R":
            continue
        clock = signal(cell, "\\CLK")
        if clock not in gates:
            continue
        if cell.type.str() != "$dff":
            raise SystemExit("mutant_miter: %s of kind %s behind a clock gate" % (cell.name.str(), cell.type.str()))
        gate = gates[clock]
        enable = module.addWire(ys.IdString("$gate_enable_%d" % count), 1)
        module.addOr(ys.IdString("$gate_or_%d" % count), gate.getPort(ys.IdString("\\ENA")),
                     gate.getPort(ys.IdString("\\SE")), ys.SigSpec(enable))
        module.addDffe(ys.IdString("$gated_%d" % count), gate.getPort(ys.IdString("\\CLK")), ys.SigSpec(enable),
                       cell.getPort(ys.IdString("\\D")), cell.getPort(ys.IdString("\\Q")))
        module.remove(cell)
        count += 1

    for gate in gates.values():
        module.remove(gate)
    ys.log("mutant_miter: %d flops behind %d clock gates\n" % (count, len(gates)))

    # Every flop is now on the unit's one clock, which the miter leaves out.
    # Nets are compared by name, so a clock that reaches a flop by another
    # name stops the run here.
    clock = ys.log_signal(ys.SigSpec(module.wire(ys.IdString("\\" + clock_name))))
    for cell in module.cells_.values():
        if cell.hasPort(ys.IdString("\\CLK")):
            if signal(cell, "\\CLK") != clock:
                raise SystemExit("mutant_miter: %s is not on %s" % (cell.name.str(), clock_name))


# ------------------------------------------------------------
# Both designs
# ------------------------------------------------------------
for name, files in (("golden", golden_files), ("mutated", mutated_files)):
    run("read_slang --top %s %s %s" % (top, " ".join(files), cells))
    run("hierarchy -top %s" % top)
    run("proc")
    run("flatten")
    run("opt_clean")
    gates_as_enables(design.module(ys.IdString("\\" + top)))
    run("rename %s %s" % (top, name))
    run("design -stash %s" % name)

# ------------------------------------------------------------
# Miter from a start of zeros, one clock
# ------------------------------------------------------------
run("design -copy-from golden -as golden golden")
run("design -copy-from mutated -as mutated mutated")
run("miter -equiv -flatten golden mutated miter")
run("hierarchy -top miter")
run("connect -set in_%s 1'b0" % held)
run("opt_clean")
run("setundef -undriven -anyseq")
run("techmap")
run("opt -fast")
run("dffunmap")
run("aigmap")
run("opt_clean")
run("setundef -zero -init")
run("stat")
run("write_aiger -zinit miter.aig")
