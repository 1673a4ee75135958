# Writes one design with its assertions as AIGER, for a model checker
# Run as: yosys -q -y prove_unit.py -- OUT.aig LIBS RTL_DIR WRAPPER TOP RESET PARAMS FILES...
# LIBS and PARAMS are comma lists. PARAMS holds NAME=VALUE for the top and MODULE:NAME=VALUE
# for others. All registers power up free, and RESET is held for the first four clocks.
import sys

from pyosys import libyosys as ys

args = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
out, libs, rtl, wrapper, top, reset, params = args[:7]
files = args[7:]
design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def name(text):
    return ys.IdString("\\" + text)


# Read and flatten
for lib in libs.split(","):
    run("read_liberty -lib %s" % lib)
run("read_verilog -formal %s %s" % (" ".join(rtl + "/" + f for f in files), wrapper))
top_params = []
for item in (p for p in params.split(",") if p):
    key, value = item.split("=")
    if ":" in key:
        owner, key = key.split(":")
        run("chparam -set %s %s %s" % (key, value, owner))
    else:
        top_params.append("-chparam %s %s" % (key, value))
run("hierarchy -check -top %s %s" % (top, " ".join(top_params)))
run("proc")
run("flatten")
run("setundef -zero")
run("opt_clean")
module = design.top_module()

# A register behind a clock gate becomes a register with an enable on the main clock. The
# gate's latch holds ENA | SE from the low phase, so this is exact while the clock is clean.
gates = [c for c in module.cells_.values() if c.type.str() == "\\ICGx2_ASAP7_75t_R"]
gated = {}
for gate in gates:
    enable = module.Or(ys.IdString("$" + gate.name.str()[1:] + "_enable"),
                       gate.getPort(name("ENA")), gate.getPort(name("SE")))
    gated[ys.log_signal(gate.getPort(name("GCLK")))] = (gate.getPort(name("CLK")), enable)
moved = 0
for cell in list(module.cells_.values()):
    if cell.type.str() == "$dff" and ys.log_signal(cell.getPort(name("CLK"))) in gated:
        clock, enable = gated[ys.log_signal(cell.getPort(name("CLK")))]
        cell.type = ys.IdString("$dffe")
        cell.setParam(name("EN_POLARITY"), ys.Const(1, 1))
        cell.setPort(name("CLK"), clock)
        cell.setPort(name("EN"), enable)
        moved += 1
for cell in module.cells_.values():
    if cell.type.str() == "\\ICGx2_ASAP7_75t_R":
        continue
    for port, signal in cell.connections_.items():
        if ys.log_signal(signal) in gated:
            sys.exit("a gated clock reaches %s, not only register clocks" % cell.name.str())
for gate in gates:
    module.remove(gate)
ys.log("%d registers moved off %d clock gates\n" % (moved, len(gates)))

# Macros: read data is a free input in every clock
macros = 0
for cell in list(module.cells_.values()):
    if cell.type.str().startswith("\\fakeram7"):
        for port, signal in cell.connections_.items():
            if port.str() == "\\rd_out":
                data = module.addWire(name("read_data_%d" % macros), signal.size())
                data.port_input = True
                module.connect(signal, ys.SigSpec(data))
        module.remove(cell)
        macros += 1
ys.log("%d macros cut, their read data free\n" % macros)

# Functional mode, reset for four clocks from power-up, and the assertions as the only outputs
scan = module.wire(name("scan_en"))
scan.port_input = False
module.connect(ys.SigSpec(scan), ys.SigSpec(ys.Const(0, 1)))
clock = module.wire(name("clk"))
held = module.wire(name(reset))
held.port_input = False
free = module.addWire(name(reset + "_free"), 1)
free.port_input = True
boot = module.addWire(name("boot"), 4)
shifted = ys.SigSpec(ys.Const(1, 1))
shifted.append(ys.SigSpec(boot, 0, 3))
module.addDff(name("boot_reg"), ys.SigSpec(clock), shifted, ys.SigSpec(boot))
booting = module.Not(ys.IdString("$booting"), ys.SigSpec(boot, 3, 1))
module.addOr(ys.IdString("$reset_or_boot"), ys.SigSpec(free), booting, ys.SigSpec(held))
for wire in module.wires_.values():
    wire.port_output = False
module.fixup_ports()
run("setattr -set init 4'b0000 w:boot")
run("check -assert")

# AIGER: registers without a start value power up free
run("async2sync")
run("techmap")
run("opt -fast")
run("dffunmap")
run("aigmap")
run("setundef -zero")
run("opt_clean")
run("stat")
run("write_aiger -zinit -map %s.map %s" % (out, out))
