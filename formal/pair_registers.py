# ----------------------------------------------------------------------
# pair_registers.py    Register pairs of the two units of a miter
# ----------------------------------------------------------------------

from pyosys import libyosys as ys


class PairRegisters(ys.Pass):
    def __init__(self):
        super().__init__("pair_registers", "share the paired registers of the two units of a miter")

    def help(self):
        ys.log("\n")
        ys.log("    pair_registers GOLD GATE [NAME...]\n")
        ys.log("\n")
        ys.log("Pairs every register bit of instance GOLD with the bit of the same name in\n")
        ys.log("instance GATE, in a flattened top module whose registers are all $dff\n")
        ys.log("cells (run dffunmap first). The GATE register of a pair is removed, its\n")
        ys.log("readers take the GOLD register, and its next value is asserted equal to\n")
        ys.log("that of the GOLD register. The registers whose names under the instance\n")
        ys.log("are listed stay in both units and only start from one value. A GOLD\n")
        ys.log("register without a partner is an error.\n")
        ys.log("\n")

    def execute(self, args, design):
        if len(args) < 3:
            ys.log_cmd_error("pair_registers needs two instance names\n")
        gold = "\\" + args[1] + "."
        gate = "\\" + args[2] + "."
        apart = args[3:]
        module = design.top_module()

        # Register bits by the wire that they drive
        registers = {}
        for cell in list(module.cells_.values()):
            if not cell.is_builtin_ff():
                continue
            if cell.type.str() != "$dff":
                ys.log_error("register %s is a %s cell, run dffunmap first\n" % (cell.name.str(), cell.type.str()))
            q = cell.getPort(ys.IdString("\\Q"))
            for index in range(q.size()):
                bit = q.extract(index, 1).as_bit()
                if bit.wire is not None:
                    registers[(bit.wire.name.str(), bit.offset)] = (cell, index)

        # Pairs by name
        shared = {}
        started = []
        used = set()
        for (wire_name, offset), (cell, index) in registers.items():
            if not wire_name.startswith(gold):
                continue
            name = wire_name[len(gold):]
            partner_key = (gate + name, offset)
            if partner_key not in registers:
                ys.log_error("register %s[%d] has no partner in %s\n" % (wire_name, offset, args[2]))
            gate_cell, gate_index = registers[partner_key]
            matched = [item for item in apart if name == item or name.startswith(item + "[") or name.startswith(item + ".")]
            if matched:
                started.append((cell, index, gate_cell, gate_index))
                used.update(matched)
            else:
                shared.setdefault(gate_cell.name.str(), (gate_cell, {}))[1][gate_index] = (cell, index)

        missing = [item for item in apart if item not in used]
        if missing:
            ys.log_error("no register named %s in %s\n" % (", ".join(missing), args[1]))

        # Shared registers
        number = 0
        for gate_name, (gate_cell, bits) in shared.items():
            width = gate_cell.getPort(ys.IdString("\\Q")).size()
            if len(bits) != width:
                ys.log_error("register %s is paired in part only\n" % gate_name)
            gate_q = gate_cell.getPort(ys.IdString("\\Q"))
            gate_d = gate_cell.getPort(ys.IdString("\\D"))
            gold_q = ys.SigSpec()
            gold_d = ys.SigSpec()
            for index in range(width):
                cell, gold_index = bits[index]
                gold_q.append(cell.getPort(ys.IdString("\\Q")).extract(gold_index, 1))
                gold_d.append(cell.getPort(ys.IdString("\\D")).extract(gold_index, 1))
            module.remove(gate_cell)
            module.connect(gate_q, gold_q)
            label = gold_q.extract(0, 1).as_bit().wire.name.str()[1:]
            equal = module.Eq(ys.IdString("$pair_registers$next$%d" % number), gate_d, gold_d)
            module.addAssert(ys.IdString("$pair_registers$next$%d$%s" % (number, label)), equal, ys.SigSpec(True))
            number += 1

        # Registers kept apart start equal
        initial = module.Initstate(ys.IdString("$pair_registers$initial"))
        later = module.Not(ys.IdString("$pair_registers$later"), initial)
        for count, (cell, index, gate_cell, gate_index) in enumerate(started):
            gold_q = cell.getPort(ys.IdString("\\Q")).extract(index, 1)
            gate_q = gate_cell.getPort(ys.IdString("\\Q")).extract(gate_index, 1)
            equal = module.Eq(ys.IdString("$pair_registers$start$%d" % count), gold_q, gate_q)
            start = module.LogicOr(ys.IdString("$pair_registers$from$%d" % count), later, equal)
            module.addAssume(ys.IdString("$pair_registers$assume$%d" % count), start, ys.SigSpec(True))

        ys.log("%d registers of %s shared with %s, %d bits kept apart\n" % (number, args[2], args[1], len(started)))


pair_registers = PairRegisters()
