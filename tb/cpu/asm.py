#!/usr/bin/env python3
"""Small RV32IM assembler for the CPU core testbench programs, writing a $readmemh image."""

import argparse
import re
import sys

REGISTERS = {f"x{n}": n for n in range(32)}
REGISTERS.update({name: n for n, name in enumerate(
    "zero ra sp gp tp t0 t1 t2 s0 s1 a0 a1 a2 a3 a4 a5 a6 a7 "
    "s2 s3 s4 s5 s6 s7 s8 s9 s10 s11 t3 t4 t5 t6".split())})
REGISTERS["fp"] = 8

CSRS = {"cycle": 0xC00, "time": 0xC01, "instret": 0xC02, "mstatus": 0x300, "mscratch": 0x340}

# opcode, funct3, funct7 by format
R_TYPE = {
    "add": (0, 0x00), "sub": (0, 0x20), "sll": (1, 0x00), "slt": (2, 0x00), "sltu": (3, 0x00),
    "xor": (4, 0x00), "srl": (5, 0x00), "sra": (5, 0x20), "or": (6, 0x00), "and": (7, 0x00),
    "mul": (0, 0x01), "mulh": (1, 0x01), "mulhsu": (2, 0x01), "mulhu": (3, 0x01),
    "div": (4, 0x01), "divu": (5, 0x01), "rem": (6, 0x01), "remu": (7, 0x01),
}
I_ALU = {"addi": 0, "slti": 2, "sltiu": 3, "xori": 4, "ori": 6, "andi": 7}
SHIFTS = {"slli": (1, 0x00), "srli": (5, 0x00), "srai": (5, 0x20)}
LOADS = {"lb": 0, "lh": 1, "lw": 2, "lbu": 4, "lhu": 5}
STORES = {"sb": 0, "sh": 1, "sw": 2}
BRANCHES = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}
SWAPPED_BRANCHES = {"bgt": "blt", "ble": "bge", "bgtu": "bltu", "bleu": "bgeu"}
ZERO_BRANCHES = {"beqz": ("beq", False), "bnez": ("bne", False), "bltz": ("blt", False),
                 "bgez": ("bge", False), "bgtz": ("blt", True), "blez": ("bge", True)}
CSR_OPS = {"csrrw": 1, "csrrs": 2, "csrrc": 3, "csrrwi": 5, "csrrsi": 6, "csrrci": 7}


class AsmError(Exception):
    pass


def split_operands(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current.strip())
            current = ""
            continue
        depth += char == "("
        depth -= char == ")"
        current += char
    if current.strip():
        parts.append(current.strip())
    return parts


def strip_comment(line):
    return re.split(r"#|//", line, 1)[0].strip()


class Assembler:
    def __init__(self, defines, registers):
        self.symbols = dict(defines)
        self.registers = registers
        self.words = {}
        self.macros = {}
        self.invocations = 0

    # expressions

    def value(self, text, final):
        text = text.strip()

        def relocation(match):
            kind, inner = match[1], self.value(match[2], final)
            if inner is None:
                return "0"
            if kind == "hi":
                return str(((inner + 0x800) >> 12) & 0xFFFFF)
            low = inner & 0xFFF
            return str(low - 0x1000 if low & 0x800 else low)

        while "%" in text and re.search(r"%(hi|lo)\(", text):
            text = self.relocate(text, relocation)
        tokens = re.findall(r"0x[0-9a-fA-F_]+|0b[01_]+|\d+|[A-Za-z_.][\w.]*|<<|>>|\S", text)
        expression = []
        for token in tokens:
            if re.fullmatch(r"0x[0-9a-fA-F_]+|0b[01_]+|\d+", token):
                expression.append(str(int(token.replace("_", ""), 0)))
            elif re.fullmatch(r"[A-Za-z_.][\w.]*", token):
                if token == ".":
                    expression.append(str(self.pc))
                elif token in self.symbols:
                    expression.append(str(self.symbols[token]))
                elif final:
                    raise AsmError(f"undefined symbol {token}")
                else:
                    return None
            elif token in "+-*/%&|^~()" or token in ("<<", ">>"):
                expression.append("//" if token == "/" else token)
            else:
                raise AsmError(f"bad expression {text!r}")
        try:
            return int(eval(" ".join(expression), {"__builtins__": {}}))
        except Exception as error:
            raise AsmError(f"bad expression {text!r}: {error}") from None

    @staticmethod
    def relocate(text, replace):
        match = re.search(r"%(hi|lo)\(", text)
        depth, end = 1, match.end()
        while depth:
            if end >= len(text):
                raise AsmError(f"unbalanced parentheses in {text!r}")
            depth += text[end] == "("
            depth -= text[end] == ")"
            end += 1
        inner = re.match(r"%(hi|lo)\((.*)\)", text[match.start():end])
        return text[:match.start()] + replace(inner) + text[end:]

    def register(self, text):
        name = text.strip().lower()
        if name not in REGISTERS:
            raise AsmError(f"bad register {text!r}")
        number = REGISTERS[name]
        if number >= self.registers:
            raise AsmError(f"register {text} is outside x0..x{self.registers - 1}")
        return number

    # source expansion

    def expand(self, lines):
        """Conditionals, repeats and macros, giving (file line, text) pairs."""
        out, index, stack = [], 0, []
        while index < len(lines):
            number, raw = lines[index]
            line = strip_comment(raw)
            word = line.split()[0].lower() if line else ""
            active = all(stack)
            index += 1
            if word in (".ifdef", ".ifndef", ".if"):
                argument = line.split(None, 1)[1] if len(line.split()) > 1 else ""
                if word == ".if":
                    state = bool(self.value(argument, True)) if active else False
                else:
                    state = (argument.strip() in self.symbols) == (word == ".ifdef")
                stack.append(state)
                continue
            if word == ".else":
                stack[-1] = not stack[-1]
                continue
            if word == ".endif":
                stack.pop()
                continue
            if not active:
                continue
            if word in (".rept", ".irp", ".macro"):
                body, depth = [], 1
                while depth:
                    if index >= len(lines):
                        raise AsmError(f"line {number}: {word} without its end")
                    inner = strip_comment(lines[index][1]).split()
                    head = inner[0].lower() if inner else ""
                    depth += head in (".rept", ".irp", ".macro")
                    depth -= head in (".endr", ".endm")
                    if depth:
                        body.append(lines[index])
                    index += 1
                arguments = line.split(None, 1)[1] if len(line.split()) > 1 else ""
                if word == ".rept":
                    for _ in range(self.value(arguments, True)):
                        out += self.expand(body)
                elif word == ".irp":
                    name, _, values = arguments.partition(",")
                    for item in split_operands(values):
                        out += self.expand([(n, t.replace("\\" + name.strip(), item)) for n, t in body])
                else:
                    name, *params = re.split(r"[\s,]+", arguments.strip())
                    self.macros[name.lower()] = (params, body)
                continue
            if word in self.macros:
                params, body = self.macros[word]
                given = split_operands(line.split(None, 1)[1]) if len(line.split()) > 1 else []
                if len(given) != len(params):
                    raise AsmError(f"line {number}: macro {word} takes {len(params)} arguments")
                substituted = []
                self.invocations += 1
                for n, text in body:
                    for param, argument in sorted(zip(params, given), key=lambda pair: -len(pair[0])):
                        text = text.replace("\\" + param, argument)
                    substituted.append((number, text.replace("\\@", str(self.invocations))))
                out += self.expand(substituted)
                continue
            out.append((number, line))
        if stack:
            raise AsmError("conditional without .endif")
        return out

    # two passes

    def assemble(self, source):
        lines = self.expand(list(enumerate(source.split("\n"), 1)))
        labels = {}
        for final in (False, True):
            self.pc, self.words, self.final = 0, {}, final
            if final:
                self.symbols.update(labels)
            self.sizes_seen = getattr(self, "sizes", {}) if final else {}
            self.sizes = {}
            for position, (number, line) in enumerate(lines):
                try:
                    while True:
                        match = re.match(r"([A-Za-z_.][\w.]*)\s*:\s*(.*)", line)
                        if not match:
                            break
                        if not final:
                            if match[1] in labels:
                                raise AsmError(f"label {match[1]} defined twice")
                            labels[match[1]] = self.pc
                            self.symbols[match[1]] = self.pc
                        elif labels[match[1]] != self.pc:
                            raise AsmError(f"label {match[1]} moved between passes")
                        line = match[2]
                    if line:
                        self.statement(position, line)
                except AsmError as error:
                    raise AsmError(f"line {number}: {error}") from None
        return self.words

    def emit(self, word):
        if self.pc % 4:
            raise AsmError("instruction or word at an address that is not word aligned")
        if self.final:
            if self.pc in self.words:
                raise AsmError(f"address {self.pc:#x} written twice")
            self.words[self.pc] = word & 0xFFFFFFFF
        self.pc += 4

    def emit_bytes(self, data):
        for byte in data:
            base, shift = self.pc & ~3, 8 * (self.pc & 3)
            if self.final:
                self.words[base] = self.words.get(base, 0) | ((byte & 0xFF) << shift)
            self.pc += 1

    def statement(self, position, line):
        mnemonic, _, rest = line.partition(" ")
        mnemonic = mnemonic.lower()
        operands = split_operands(rest.strip())
        if mnemonic.startswith("."):
            return self.directive(mnemonic, operands, rest.strip())
        if "=" in line and not operands:
            raise AsmError(f"unknown statement {line!r}")
        self.instruction(position, mnemonic, operands)

    def directive(self, name, operands, text):
        if name in (".equ", ".set"):
            self.symbols[operands[0]] = self.value(operands[1], True)
        elif name == ".org":
            target = self.value(operands[0], True)
            if target < self.pc:
                raise AsmError(f".org {target:#x} goes backwards from {self.pc:#x}")
            self.pc = target
        elif name == ".align":
            step = 1 << self.value(operands[0], True)
            self.pc = (self.pc + step - 1) & -step
        elif name == ".balign":
            step = self.value(operands[0], True)
            self.pc = (self.pc + step - 1) // step * step
        elif name == ".word":
            for operand in operands:
                self.emit(self.value(operand, self.final) or 0)
        elif name == ".half":
            for operand in operands:
                value = self.value(operand, self.final) or 0
                self.emit_bytes([value, value >> 8])
        elif name == ".byte":
            for operand in operands:
                self.emit_bytes([self.value(operand, self.final) or 0])
        elif name in (".space", ".zero"):
            self.emit_bytes([0] * self.value(operands[0], True))
        elif name == ".error":
            raise AsmError(text)
        elif name in (".text", ".data", ".globl", ".global", ".section", ".option"):
            pass
        else:
            raise AsmError(f"unknown directive {name}")

    # instructions

    def immediate(self, text, low, high, what):
        value = self.value(text, self.final)
        if value is None:
            return 0
        if not low <= value <= high:
            raise AsmError(f"{what} {value} out of range {low}..{high}")
        return value

    def offset(self, text, bits):
        target = self.value(text, self.final)
        if target is None:
            return 0
        distance = target - self.pc
        limit = 1 << (bits - 1)
        if not -limit <= distance < limit or distance & 1:
            raise AsmError(f"target {text} at {target:#x} out of reach from {self.pc:#x}")
        return distance

    def memory_operand(self, text):
        match = re.fullmatch(r"(.*)\(\s*(\w+)\s*\)", text.strip())
        if not match:
            raise AsmError(f"bad memory operand {text!r}")
        return (match[1].strip() or "0"), self.register(match[2])

    def r_type(self, funct7, rs2, rs1, funct3, rd, opcode):
        return funct7 << 25 | rs2 << 20 | rs1 << 15 | funct3 << 12 | rd << 7 | opcode

    def i_type(self, imm, rs1, funct3, rd, opcode):
        return (imm & 0xFFF) << 20 | rs1 << 15 | funct3 << 12 | rd << 7 | opcode

    def s_type(self, imm, rs2, rs1, funct3):
        return ((imm >> 5) & 0x7F) << 25 | rs2 << 20 | rs1 << 15 | funct3 << 12 | (imm & 0x1F) << 7 | 0x23

    def b_type(self, distance, rs2, rs1, funct3):
        d = distance & 0x1FFF
        return ((d >> 12) & 1) << 31 | ((d >> 5) & 0x3F) << 25 | rs2 << 20 | rs1 << 15 | funct3 << 12 \
            | ((d >> 1) & 0xF) << 8 | ((d >> 11) & 1) << 7 | 0x63

    def j_type(self, distance, rd):
        d = distance & 0x1FFFFF
        return ((d >> 20) & 1) << 31 | ((d >> 1) & 0x3FF) << 21 | ((d >> 11) & 1) << 20 \
            | ((d >> 12) & 0xFF) << 12 | rd << 7 | 0x6F

    def load_constant(self, position, rd, text):
        value = self.value(text, False)
        known = value is not None
        if not known:
            # a forward reference: the first pass keeps the long form, and so does the second
            self.sizes[position] = 2
        elif self.final and self.sizes_seen.get(position) == 2:
            pass
        else:
            value = ((value + 0x80000000) & 0xFFFFFFFF) - 0x80000000
            if -2048 <= value < 2048:
                self.emit(self.i_type(value, 0, 0, rd, 0x13))
                return
        value = (self.value(text, self.final) or 0) & 0xFFFFFFFF
        upper = ((value + 0x800) >> 12) & 0xFFFFF
        lower = value & 0xFFF
        self.emit(upper << 12 | rd << 7 | 0x37)
        self.emit(self.i_type(lower, rd, 0, rd, 0x13))

    def instruction(self, position, op, args):
        reg, imm = self.register, self.immediate

        def need(count):
            if len(args) != count:
                raise AsmError(f"{op} takes {count} operands, not {len(args)}")

        if op in R_TYPE:
            need(3)
            funct3, funct7 = R_TYPE[op]
            self.emit(self.r_type(funct7, reg(args[2]), reg(args[1]), funct3, reg(args[0]), 0x33))
        elif op in I_ALU:
            need(3)
            self.emit(self.i_type(imm(args[2], -2048, 2047, "immediate"), reg(args[1]), I_ALU[op], reg(args[0]), 0x13))
        elif op in SHIFTS:
            need(3)
            funct3, funct7 = SHIFTS[op]
            self.emit(self.r_type(funct7, imm(args[2], 0, 31, "shift"), reg(args[1]), funct3, reg(args[0]), 0x13))
        elif op in LOADS:
            need(2)
            offset, base = self.memory_operand(args[1])
            self.emit(self.i_type(imm(offset, -2048, 2047, "offset"), base, LOADS[op], reg(args[0]), 0x03))
        elif op in STORES:
            need(2)
            offset, base = self.memory_operand(args[1])
            self.emit(self.s_type(imm(offset, -2048, 2047, "offset"), reg(args[0]), base, STORES[op]))
        elif op in BRANCHES:
            need(3)
            self.emit(self.b_type(self.offset(args[2], 13), reg(args[1]), reg(args[0]), BRANCHES[op]))
        elif op in SWAPPED_BRANCHES:
            need(3)
            self.instruction(position, SWAPPED_BRANCHES[op], [args[1], args[0], args[2]])
        elif op in ZERO_BRANCHES:
            need(2)
            base, swapped = ZERO_BRANCHES[op]
            pair = ["zero", args[0]] if swapped else [args[0], "zero"]
            self.instruction(position, base, pair + [args[1]])
        elif op == "lui" or op == "auipc":
            need(2)
            self.emit(imm(args[1], 0, 0xFFFFF, "upper immediate") << 12 | reg(args[0]) << 7 | (0x37 if op == "lui" else 0x17))
        elif op == "jal":
            rd, target = (reg(args[0]), args[1]) if len(args) == 2 else (1, args[0])
            self.emit(self.j_type(self.offset(target, 21), rd))
        elif op == "j":
            need(1)
            self.emit(self.j_type(self.offset(args[0], 21), 0))
        elif op == "call":
            need(1)
            self.emit(self.j_type(self.offset(args[0], 21), 1))
        elif op == "jalr":
            if len(args) == 1:
                self.emit(self.i_type(0, reg(args[0]), 0, 1, 0x67))
            elif len(args) == 2:
                offset, base = self.memory_operand(args[1])
                self.emit(self.i_type(imm(offset, -2048, 2047, "offset"), base, 0, reg(args[0]), 0x67))
            else:
                need(3)
                self.emit(self.i_type(imm(args[2], -2048, 2047, "offset"), reg(args[1]), 0, reg(args[0]), 0x67))
        elif op == "jr":
            need(1)
            self.emit(self.i_type(0, reg(args[0]), 0, 0, 0x67))
        elif op == "ret":
            need(0)
            self.emit(self.i_type(0, 1, 0, 0, 0x67))
        elif op == "nop":
            need(0)
            self.emit(0x00000013)
        elif op == "li":
            need(2)
            self.load_constant(position, reg(args[0]), args[1])
        elif op == "la":
            need(2)
            rd = reg(args[0])
            target = self.value(args[1], self.final)
            distance = 0 if target is None else (target - self.pc) & 0xFFFFFFFF
            self.emit((((distance + 0x800) >> 12) & 0xFFFFF) << 12 | rd << 7 | 0x17)
            self.emit(self.i_type(distance & 0xFFF, rd, 0, rd, 0x13))
        elif op == "mv":
            need(2)
            self.emit(self.i_type(0, reg(args[1]), 0, reg(args[0]), 0x13))
        elif op == "not":
            need(2)
            self.emit(self.i_type(-1, reg(args[1]), 4, reg(args[0]), 0x13))
        elif op == "neg":
            need(2)
            self.emit(self.r_type(0x20, reg(args[1]), 0, 0, reg(args[0]), 0x33))
        elif op == "seqz":
            need(2)
            self.emit(self.i_type(1, reg(args[1]), 3, reg(args[0]), 0x13))
        elif op == "snez":
            need(2)
            self.emit(self.r_type(0, reg(args[1]), 0, 3, reg(args[0]), 0x33))
        elif op == "sltz":
            need(2)
            self.emit(self.r_type(0, 0, reg(args[1]), 2, reg(args[0]), 0x33))
        elif op == "sgtz":
            need(2)
            self.emit(self.r_type(0, reg(args[1]), 0, 2, reg(args[0]), 0x33))
        elif op == "fence":
            self.emit(0x0FF0000F)
        elif op == "fence.i":
            self.emit(0x0000100F)
        elif op == "ecall":
            self.emit(0x00000073)
        elif op == "ebreak":
            self.emit(0x00100073)
        elif op in CSR_OPS:
            need(3)
            csr = CSRS.get(args[1].lower())
            csr = imm(args[1], 0, 0xFFF, "csr") if csr is None else csr
            source = imm(args[2], 0, 31, "csr immediate") if op.endswith("i") else reg(args[2])
            self.emit(self.i_type(csr, source, CSR_OPS[op], reg(args[0]), 0x73))
        else:
            raise AsmError(f"unknown instruction {op}")


def image(words):
    lines, expected = [], None
    for address in sorted(words):
        if address != expected:
            lines.append(f"@{address >> 2:08x}")
        lines.append(f"{words[address]:08x}")
        expected = address + 4
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("source")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("-D", "--define", action="append", default=[], metavar="NAME[=VALUE]")
    parser.add_argument("--registers", type=int, default=32, help="highest register number plus one")
    options = parser.parse_args()

    defines = {}
    for entry in options.define:
        name, _, value = entry.partition("=")
        defines[name] = int(value, 0) if value else 1
    try:
        with open(options.source) as file:
            words = Assembler(defines, options.registers).assemble(file.read())
    except (AsmError, OSError) as error:
        sys.exit(f"{options.source}: {error}")

    switches = " ".join([f"-D {entry}" for entry in options.define]
                        + ([f"--registers {options.registers}"] if options.registers != 32 else []))
    header = f"// generated by tb/cpu/asm.py {switches + ' ' if switches else ''}from {options.source}; do not edit"
    with open(options.output, "w") as file:
        file.write("\n".join([header, *image(words)]) + "\n")


if __name__ == "__main__":
    main()
