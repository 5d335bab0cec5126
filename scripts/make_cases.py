#!/usr/bin/env python3
# ======================================================================
# make_cases.py: directed test cases written as listings
# ======================================================================

import argparse
import os

SCRIPT = "scripts/make_cases.py"

TILE_STAGES = 3
TILES = 8
STAGES = TILES * TILE_STAGES
REGS = 10
ALL_ONES = (1 << 64) - 1

# ----------------------------------------------------------------------
# Instruction encoding
# ----------------------------------------------------------------------

CLASS_NONE, CLASS_LDX, CLASS_ST, CLASS_STX, CLASS_ALU, CLASS_JMP, CLASS_JMP32, CLASS_ALU64 = range(8)

ADD, SUB, OR, AND, LSH, RSH, NEG, XOR, MOV, ARSH, END = 0x0, 0x1, 0x4, 0x5, 0x6, 0x7, 0x8, 0xa, 0xb, 0xc, 0xd
EQ, GT, GE, SET, NE, SGT, SGE, LT, LE, SLT, SLE = 0x1, 0x2, 0x3, 0x4, 0x5, 0x6, 0x7, 0xa, 0xb, 0xc, 0xd

FORM_SET, FORM_AND, FORM_OR = 0, 1, 2

ALU_NAMES = {ADD: "add", SUB: "sub", OR: "or", AND: "and", LSH: "lsh", RSH: "rsh", NEG: "neg", XOR: "xor",
             MOV: "mov", ARSH: "arsh", END: "end"}
CMP_NAMES = {EQ: "jeq", GT: "jgt", GE: "jge", SET: "jset", NE: "jne", SGT: "jsgt", SGE: "jsge", LT: "jlt",
             LE: "jle", SLT: "jslt", SLE: "jsle"}
FORM_SIGNS = {0: "=", 1: "&=", 2: "|=", 3: "|=(3)"}


def make_word(class_code, op, source, dst, src, off, imm):
    return (class_code | source << 3 | op << 4 | dst << 8 | src << 12 | (off & 0x7ff) << 16
            | (imm & 0xffffffff) << 32)


def with_guard(word, gpred, gpol):
    word &= ~(0x1f << 27)
    return word | 1 << 31 | gpol << 30 | gpred << 27


def alu_imm(class_code, op, dst, imm):
    return make_word(class_code, op, 0, dst, 0, 0, imm)


def alu_reg(class_code, op, dst, src):
    return make_word(class_code, op, 1, dst, src, 0, 0)


def byte_swap(class_code, to_big_endian, dst, width):
    return make_word(class_code, END, to_big_endian, dst, 0, 0, width)


def compare_imm(class_code, op, dst, imm, number, form):
    return make_word(class_code, op, 0, dst, 0, form << 3 | number, imm)


def compare_reg(class_code, op, dst, src, number, form):
    return make_word(class_code, op, 1, dst, src, form << 3 | number, 0)


def length_op(length):
    return ((length - 1) & 7) << 1


def load(length, dst, base, off):
    return make_word(CLASS_LDX, length_op(length), 0, dst, base, off, 0)


def store_imm(length, base, off, imm):
    return make_word(CLASS_ST, length_op(length), 0, base, 0, off, imm)


def store_reg(length, base, data, off):
    return make_word(CLASS_STX, length_op(length), 0, base, data, off, 0)


# ----------------------------------------------------------------------
# Listing of a word
# ----------------------------------------------------------------------

def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def number(value):
    return str(value) if value < 256 else f"0x{value:x}"


def address(base, off):
    off = signed(off, 11)
    return f"[r{base}{off:+d}]" if off else f"[r{base}]"


# Fields that a class does not use are shown after the instruction when
# they are not zero, so that every listed word can be told from the text.
def listing(word):
    if word == 0:
        return "nop"
    class_code = word & 7
    source = word >> 3 & 1
    op = word >> 4 & 0xf
    dst = word >> 8 & 0xf
    src = word >> 12 & 0xf
    off = word >> 16 & 0x7ff
    gpred = word >> 27 & 7
    gpol = word >> 30 & 1
    guard = word >> 31 & 1
    imm = word >> 32
    unused = {}

    length = (op >> 1) + 1
    operand = f"r{src}" if source else number(imm)
    if class_code == CLASS_LDX:
        text = f"ldx{length} r{dst}, {address(src, off)}"
        unused = {"op": op & 1, "source": source, "imm": imm}
    elif class_code == CLASS_ST:
        text = f"st{length} {address(dst, off)}, {imm:#x}"
        unused = {"op": op & 1, "source": source, "src": src}
    elif class_code == CLASS_STX:
        text = f"stx{length} {address(dst, off)}, r{src}"
        unused = {"op": op & 1, "source": source, "imm": imm}
    elif class_code in (CLASS_ALU, CLASS_ALU64) and op == END:
        width = 64 if class_code == CLASS_ALU64 else 32
        text = f"end{width} r{dst}, {'be' if source else 'le'}, {number(imm)}"
        unused = {"src": src, "off": off}
    elif class_code in (CLASS_ALU, CLASS_ALU64):
        width = 64 if class_code == CLASS_ALU64 else 32
        text = f"{ALU_NAMES.get(op, f'alu{op:x}')}{width} r{dst}, {operand}"
        unused = {"off": off, "src" if not source else "imm": src if not source else imm}
    elif class_code in (CLASS_JMP, CLASS_JMP32):
        width = 64 if class_code == CLASS_JMP else 32
        name = CMP_NAMES.get(op, f"cmp{op:x}")
        text = f"p{off & 7} {FORM_SIGNS[off >> 3 & 3]} {name}{width} r{dst}, {operand}"
        unused = {"off": off >> 5, "src" if not source else "imm": src if not source else imm}
    else:
        text = f"class0 {word & 0x7fffffff:#x}"
    if not guard:
        unused["guard"] = gpred | gpol << 3
    extra = ", ".join(f"{name} {number(value)}" for name, value in unused.items() if value)
    if extra:
        text += f" {{{extra}}}"
    if guard:
        text = f"if {'' if gpol else '!'}p{gpred}: {text}"
    return text


# ----------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------

# A check is a tag word and a value word, and a zero tag ends the checks
# of a case. The tag holds the kind in bits 15:8 and the register,
# predicate or byte number in bits 7:0.
CHECK_REG, CHECK_PRED, CHECK_BYTE, CHECK_SAME = 1, 2, 3, 4
CHECK_NAMES = {CHECK_REG: "R", CHECK_PRED: "P", CHECK_BYTE: "byte "}


class CaseFile:
    def __init__(self, name, title, notes=()):
        self.name = name
        self.lines = ["// " + "=" * 70, f"// {name}: {title}", "// " + "=" * 70,
                      f"// Generated by {SCRIPT}. Edit the script, not this file."]
        for note in notes:
            self.lines.append(f"// {note}")
        self.words = 0

    def section(self, title):
        self.lines += ["", f"// {title}"]

    def value(self, word, comment):
        self.lines.append(f"{word & (1 << 64) - 1:016x}  // {comment}")
        self.words += 1

    def program(self, words, first_stage=0):
        for stage, word in enumerate(words, first_stage):
            self.value(word, f"{stage:2d}  {listing(word)}")

    def checks(self, checks):
        for kind, index, value in checks:
            if kind == CHECK_SAME:
                comment = "snapshot unchanged"
            else:
                comment = f"{CHECK_NAMES[kind]}{index} = {value:#x}"
            self.lines.append(f"{kind << 8 | index:016x} {value:016x}  // {comment}")
            self.words += 2
        self.value(0, "end of checks")

    def blank(self):
        self.lines.append("")

    def write(self, folder):
        with open(os.path.join(folder, self.name), "w") as out:
            out.write("\n".join(self.lines) + "\n")
        return self.words


def reg(number, value):
    return (CHECK_REG, number, value)


def pred(number, value):
    return (CHECK_PRED, number, value)


def byte(index, value):
    return (CHECK_BYTE, index, value)


SAME = (CHECK_SAME, 0, 0)

# ----------------------------------------------------------------------
# Tile cases
# ----------------------------------------------------------------------

def tile_workload():
    case = CaseFile("tile_workload.hex", "sustained workload program of the tile")
    case.program([load(8, 2, 3, 0),
                  alu_reg(CLASS_ALU64, ADD, 2, 4),
                  compare_reg(CLASS_JMP, GT, 2, 5, 1, FORM_OR)])
    return case


def tile_edge_values():
    case = CaseFile("tile_edge_values.hex", "operand values at the edges of arithmetic")
    for value in [0, 1, 5, 16, 32, 0x7fff_ffff, 0x8000_0000, 0xffff_ffff, 0x1_0000_0000,
                  0x7fff_ffff_ffff_ffff, 0x8000_0000_0000_0000, 0xffff_ffff_ffff_ffff]:
        case.value(value, number(value))
    return case


def tile_byteswap():
    value = 0x8877_6655_4433_2211
    case = CaseFile("tile_byteswap.hex", "byte swap widths and classes",
                    ["Each case is a program and its checks."])
    case.section("R2 to R7 of every packet")
    case.value(value, "operand")
    swaps = [
        ("to big-endian, 16 and 32 bits",
         byte_swap(CLASS_ALU64, 1, 2, 16), byte_swap(CLASS_ALU64, 1, 3, 32), reg(2, 0x1122), reg(3, 0x1122_3344)),
        ("to big-endian 64, to little-endian 16",
         byte_swap(CLASS_ALU64, 1, 4, 64), byte_swap(CLASS_ALU64, 0, 5, 16),
         reg(4, 0x1122_3344_5566_7788), reg(5, 0x2211)),
        ("to little-endian, 32 and 64 bits",
         byte_swap(CLASS_ALU64, 0, 6, 32), byte_swap(CLASS_ALU64, 0, 7, 64), reg(6, 0x4433_2211), reg(7, value)),
        ("class ALU keeps the full width",
         byte_swap(CLASS_ALU, 1, 2, 16), byte_swap(CLASS_ALU, 0, 3, 64), reg(2, 0x1122), reg(3, value)),
        ("other widths mean 64",
         byte_swap(CLASS_ALU64, 1, 2, 8), make_word(CLASS_ALU, END, 1, 3, 9, 0x7ff, 0x1_0010),
         reg(2, 0x1122_3344_5566_7788), reg(3, 0x1122_3344_5566_7788)),
        ("class ALU, 32 and 16 bits",
         byte_swap(CLASS_ALU, 1, 2, 32), byte_swap(CLASS_ALU, 0, 3, 16), reg(2, 0x1122_3344), reg(3, 0x2211)),
    ]
    for title, first, second, *checks in swaps:
        case.section(title)
        case.program([0, first, second])
        case.checks(checks)
    return case


def tile_guard():
    case = CaseFile("tile_guard.hex", "guarded compares, forms and guarded accesses")
    case.section("failed guard clears P1")
    case.program([0, with_guard(compare_imm(CLASS_JMP, EQ, 2, 5, 1, FORM_SET), 0, 1),
                  with_guard(alu_imm(CLASS_ALU64, MOV, 0, 1), 1, 1)])
    for form in range(4):
        for polarity in range(2):
            case.section(f"form {form}, guard polarity {polarity}")
            case.program([0, with_guard(compare_imm(CLASS_JMP32 if form % 2 else CLASS_JMP, EQ, 2, 5, 3, form),
                                        0, polarity),
                          with_guard(alu_imm(CLASS_ALU64, MOV, 0, 1), 3, 1)])
    case.section("failed guards in the access stage")
    case.program([with_guard(store_imm(8, 2, 0, 0xffff_ffff), 6, 0), 0, 0])
    case.program([with_guard(load(8, 4, 2, 0), 7, 1), 0, 0])
    return case


def tile_access():
    case = CaseFile("tile_access.hex", "packet access at the window edges",
                    ["Each case is an access-stage word, the base in R3 and its checks."])
    case.section("R4 of every packet")
    case.value(0x8877_6655_4433_2211, "store data")
    all_ones = 0xffff_ffff_ffff_ffff
    loads = [
        (load(8, 2, 3, 0), 28, [reg(2, 0x5f5e_5d5c)]),
        (load(8, 2, 3, 0), -3, [reg(2, 0x4443_4241_4000_0000)]),
        (load(4, 2, 3, 1), all_ones, [reg(2, 0x4342_4140)]),
        (load(2, 2, 3, -10), 40, [reg(2, 0x5f5e)]),
        (load(1, 2, 3, 0x400), 1024, [reg(2, 0x40)]),
        (load(8, 2, 3, 0x3ff), -992, [reg(2, 0x5f)]),
        (load(8, 2, 3, 0), -8, [reg(2, 0)]),
        (load(8, 2, 3, 0), -7, [reg(2, 0x4000_0000_0000_0000)]),
        (load(8, 2, 3, 0x7ff), 0, [reg(2, 0x4645_4443_4241_4000)]),
        (load(8, 2, 3, 0), 32, [reg(2, 0)]),
        (load(3, 2, 3, 0), 0x8000_0000_0000_0000, [reg(2, 0)]),
        (load(5, 2, 3, 0), 0x1_0000_0000, [reg(2, 0)]),
        (load(7, 3, 3, 2), 23, [reg(3, 0x005f_5e5d_5c5b_5a59)]),
    ]
    stores = [
        (store_reg(8, 3, 4, 0), 29, [byte(28, 0x5c), byte(29, 0x11), byte(30, 0x22), byte(31, 0x33), byte(0, 0x40)]),
        (store_imm(4, 3, 0, 0x80ab_cdef), -2, [byte(0, 0xab), byte(1, 0x80), byte(2, 0x42), byte(31, 0x5f)]),
        (store_imm(8, 3, 0, 0x8000_0001), 24,
         [byte(23, 0x57), byte(24, 0x01), byte(27, 0x80), byte(28, 0xff), byte(31, 0xff)]),
        (store_reg(1, 3, 4, 0), all_ones, [SAME]),
        (store_reg(8, 3, 4, 0), 32, [SAME]),
        (store_reg(4, 3, 4, 0x7ff), all_ones, [byte(0, 0x33), byte(1, 0x44), byte(2, 0x42)]),
        (store_reg(2, 3, 4, 0), 31, [byte(30, 0x5e), byte(31, 0x11), byte(0, 0x40)]),
        (store_imm(2, 3, 0x400, 0xbeef), 1030, [byte(6, 0xef), byte(7, 0xbe), byte(8, 0x48)]),
    ]
    case.section("sweep of every length, loads then stores")
    for word in ([load(length, 2, 3, 0) for length in range(1, 9)] +
                 [store_reg(length, 3, 4, 0) for length in range(1, 9)]):
        case.value(word, listing(word))
    for title, cases in (("loads", loads), ("stores", stores)):
        case.section(title)
        for index, (word, base, checks) in enumerate(cases):
            if index:
                case.blank()
            case.program([word])
            case.value(base, f"R3 = {signed(base & all_ones, 64)}")
            case.checks(checks)
    return case


def tile_alu32():
    case = CaseFile("tile_alu32.hex", "32-bit class, shift masking and compare widths",
                    ["Each case is two ALU words, R2 to R4 and two checks."])
    ones = 0xffff_ffff_ffff_ffff
    cases = [
        (alu_imm(CLASS_ALU, ADD, 2, 1), alu_imm(CLASS_ALU64, ADD, 3, 1), ones, 0xffff_ffff, 0,
         reg(2, 0), reg(3, 0x1_0000_0000)),
        (alu_imm(CLASS_ALU, MOV, 2, 0xffff_ffff), alu_imm(CLASS_ALU64, MOV, 3, 0xffff_ffff), 0, 0, 0,
         reg(2, 0xffff_ffff), reg(3, ones)),
        (alu_imm(CLASS_ALU, NEG, 2, 7), alu_imm(CLASS_ALU64, NEG, 3, 7), 1, 1, 0,
         reg(2, 0xffff_ffff), reg(3, ones)),
        (alu_imm(CLASS_ALU, ARSH, 2, 36), alu_imm(CLASS_ALU64, ARSH, 3, 68),
         0x1234_5678_8000_0000, 0x8000_0000_0000_0000, 0, reg(2, 0xf800_0000), reg(3, 0xf800_0000_0000_0000)),
        (alu_imm(CLASS_ALU, LSH, 2, 33), alu_reg(CLASS_ALU64, LSH, 3, 4), 0xaaaa_aaaa_8000_0001, 3, 0x41,
         reg(2, 2), reg(3, 6)),
        (alu_reg(CLASS_ALU, RSH, 2, 4), alu_imm(CLASS_ALU64, RSH, 3, 0xffff_ffff),
         0xffff_ffff_f000_0000, 0x8000_0000_0000_0000, 0xffff_ffe4, reg(2, 0x0f00_0000), reg(3, 1)),
        (alu_imm(CLASS_ALU, SUB, 2, 1), alu_reg(CLASS_ALU, XOR, 3, 4), 0, 0xffff_ffff_0000_0000,
         0x0000_000f_0000_000f, reg(2, 0xffff_ffff), reg(3, 0x0000_000f)),
        (alu_imm(CLASS_ALU, OR, 2, 0x8000_0000), alu_imm(CLASS_ALU64, AND, 3, 0xffff_0000),
         0x1234_5678_0000_0001, 0x1234_5678_9abc_def0, 0, reg(2, 0x8000_0001), reg(3, 0x1234_5678_9abc_0000)),
        (alu_reg(CLASS_ALU, AND, 2, 4), alu_reg(CLASS_ALU64, SUB, 3, 4), ones, 0, 0x1_0000_0003,
         reg(2, 3), reg(3, 0xffff_fffe_ffff_fffd)),
        (alu_imm(CLASS_ALU, ARSH, 2, 4), alu_reg(CLASS_ALU, MOV, 3, 4), 0x0000_0000_7000_0000, 0,
         0xdead_beef_cafe_f00d, reg(2, 0x0700_0000), reg(3, 0xcafe_f00d)),
        (compare_imm(CLASS_JMP32, EQ, 2, 1, 0, FORM_SET), compare_imm(CLASS_JMP, EQ, 2, 1, 1, FORM_SET),
         0xffff_ffff_0000_0001, 0, 0, pred(0, 1), pred(1, 0)),
        (compare_imm(CLASS_JMP32, SGT, 2, 1, 2, FORM_SET), compare_imm(CLASS_JMP32, GT, 2, 1, 3, FORM_SET),
         0x0000_0000_8000_0000, 0, 0, pred(2, 0), pred(3, 1)),
        (compare_imm(CLASS_JMP, SLT, 2, 0xffff_ffff, 4, FORM_SET),
         compare_imm(CLASS_JMP, GE, 2, 0xffff_ffff, 5, FORM_SET),
         0x8000_0000_0000_0000, 0, 0, pred(4, 1), pred(5, 0)),
        (compare_imm(CLASS_JMP32, SET, 2, 0x100, 6, FORM_SET), compare_reg(CLASS_JMP, SET, 2, 3, 7, FORM_SET),
         0x100_0000_0000, 0x100_0000_0000, 0, pred(6, 0), pred(7, 1)),
        (compare_reg(CLASS_JMP32, SLE, 2, 3, 0, FORM_SET), compare_reg(CLASS_JMP, SLE, 2, 3, 1, FORM_SET),
         0x0000_0001_ffff_ffff, 0, 0, pred(0, 1), pred(1, 0)),
        (compare_reg(CLASS_JMP32, NE, 2, 3, 2, FORM_SET), compare_reg(CLASS_JMP, LE, 2, 3, 3, FORM_SET),
         0x0000_0001_0000_0005, 0x0000_0002_0000_0005, 0, pred(2, 0), pred(3, 1)),
        (compare_reg(CLASS_JMP, SGE, 2, 3, 4, FORM_SET), compare_reg(CLASS_JMP32, LT, 2, 3, 5, FORM_SET),
         0xffff_ffff_ffff_fffe, ones, 0, pred(4, 0), pred(5, 1)),
    ]
    for index, (first, second, r2, r3, r4, *checks) in enumerate(cases):
        if index == 0:
            case.section("ALU and ALU64")
        elif index == 10:
            case.section("compares on 64 and 32 bits")
        else:
            case.blank()
        case.program([first, second], 1)
        for register, value in ((2, r2), (3, r3), (4, r4)):
            case.value(value, f"R{register}")
        case.checks(checks)
    return case


def tile_registers():
    case = CaseFile("tile_registers.hex", "every register number in every operand role",
                    ["Register numbers 10 to 15 read as zero and drop writes."])
    for n in range(16):
        case.section(f"register {n}: load base, second operand")
        case.program([load(1, (n + 1) % REGS, n, 0), alu_reg(CLASS_ALU64, ADD, (n + 2) % REGS, n),
                      alu_reg(CLASS_ALU64, XOR, (n + 5) % REGS, n)])
        case.section(f"register {n}: store data, first operand, destination")
        case.program([store_reg(1, (n + 3) % REGS, n, 0), alu_imm(CLASS_ALU64, ADD, n, 0x100),
                      alu_reg(CLASS_ALU64, SUB, n, (n + 4) % REGS)])
        case.section(f"register {n}: store base, compares")
        case.program([store_imm(1, n, 1, 0x99), compare_imm(CLASS_JMP, EQ, n, 2 * n + 1, n & 7, FORM_SET),
                      compare_reg(CLASS_JMP32, EQ, (n + 6) % REGS, n, (n + 1) & 7, FORM_SET)])
    for n in range(REGS, 16, 3):
        case.section(f"writes to register {n} to {n + 2} are dropped")
        case.program([load(8, n, 3, 0), alu_imm(CLASS_ALU64, MOV, (n + 1) & 15, 0x1234),
                      alu_imm(CLASS_ALU, ADD, (n + 2) & 15, 0x1234)])
    for n in range(REGS, 16):
        case.section(f"register {n} reads as zero")
        case.program([load(8, 2, n, 4), alu_reg(CLASS_ALU64, MOV, 3, n),
                      compare_imm(CLASS_JMP, EQ, n, 0, n - REGS, FORM_SET)])
        case.program([store_reg(8, 5, n, -40), alu_reg(CLASS_ALU64, ADD, 4, n),
                      compare_reg(CLASS_JMP32, EQ, 6, n, 7, FORM_SET)])
        case.program([store_imm(1, n, 16, 0x55), 0, 0])
    return case


def tile_config():
    case = CaseFile("tile_config.hex", "instruction loads in a packet stream",
                    ["The stage number is given before each word."])
    loads = [(1, alu_imm(CLASS_ALU64, ADD, 2, 1)), (2, alu_imm(CLASS_ALU64, ADD, 2, 2)),
             (0, store_imm(1, 3, 0, 0x99)), (1, alu_imm(CLASS_ALU64, ADD, 2, 16)),
             (1, alu_imm(CLASS_ALU64, ADD, 2, 32)), (0, load(1, 2, 3, 5)), (2, 0)]
    for stage, word in loads:
        case.program([word], stage)
    return case


def tile_reset():
    case = CaseFile("tile_reset.hex", "program that changes every packet, for resets")
    case.program([store_imm(1, 0, 0, 0xee), alu_imm(CLASS_ALU64, ADD, 2, 1),
                  compare_imm(CLASS_JMP, EQ, 2, 1, 7, FORM_SET)])
    return case


# ----------------------------------------------------------------------
# Array cases
# ----------------------------------------------------------------------

R0, R1, R2, R3, R4, R5, R6, R9 = 0, 1, 2, 3, 4, 5, 6, 9

# One bit of the base for each of tiles 1 to 7 in the single-packet case
UPPER_BITS = [30, 31, 29, 28, 27, 26, 25]


def array_program(words):
    return words + [0] * (STAGES - len(words))


# ALU64 sign-extends the immediate and the 32-bit class zero-extends it, so
# one move reaches any value below 2**32 and any value from -2**31 up.
def move_value(register, value):
    if value < 1 << 31:
        return alu_imm(CLASS_ALU64, MOV, register, value)
    if value < 1 << 32:
        return alu_imm(CLASS_ALU, MOV, register, value)
    assert value >= ALL_ONES + 1 - (1 << 31)
    return alu_imm(CLASS_ALU64, MOV, register, value & 0xffff_ffff)


# The last ALU stage of tile t - 1 sets the base, and the access stage of
# tile t stores four bytes through it. Tile 0 cannot take part, because at
# ingress every register is zero but R1, which holds the length.
def base_stores(words, bases):
    for tile, (register, value, off) in enumerate(bases, 1):
        stage = tile * TILE_STAGES
        words[stage - 1] = move_value(register, value)
        words[stage] = store_imm(4, register, off, 0x5aa5_0000 | tile << 8 | tile)
    return words


def counting_words():
    return array_program([load(1, R0, R9, 0), alu_imm(CLASS_ALU, AND, R0, 7)])


def array_workload():
    case = CaseFile("array_workload.hex", "Ethernet and IPv4 workload filter", [
        "R9 stays zero as the base of window offsets. Predicates are",
        "P0 IPv4, P1 TCP or UDP, P2 TTL to decrement, P3 source in 10/8,",
        "P4 multicast destination and P5 TTL spent."])
    case.section("ethertype and protocol")
    case.program([load(2, R2, R9, 12),
                  byte_swap(CLASS_ALU, 1, R2, 16),
                  compare_imm(CLASS_JMP, EQ, R2, 0x0800, 0, FORM_SET),
                  with_guard(load(1, R3, R9, 23), 0, 1),
                  with_guard(compare_imm(CLASS_JMP32, EQ, R3, 6, 1, FORM_SET), 0, 1),
                  with_guard(compare_imm(CLASS_JMP32, EQ, R3, 17, 1, FORM_OR), 0, 1)])
    case.section("time to live")
    case.program([load(1, R4, R9, 22),
                  compare_imm(CLASS_JMP, GT, R4, 1, 2, FORM_SET),
                  compare_imm(CLASS_JMP, SET, R2, 0x0800, 2, FORM_AND),
                  load(1, R5, R9, 26),
                  with_guard(alu_imm(CLASS_ALU64, ADD, R4, 0xffff_ffff), 2, 1),
                  alu_reg(CLASS_ALU64, ADD, R1, R5),
                  with_guard(store_reg(1, R9, R4, 22), 2, 1),
                  compare_imm(CLASS_JMP32, EQ, R5, 10, 3, FORM_SET),
                  with_guard(compare_imm(CLASS_JMP32, LE, R4, 1, 5, FORM_SET), 0, 1)], 6)
    case.section("verdict")
    case.program([load(8, R6, R9, 0),
                  alu_imm(CLASS_ALU64, MOV, R0, 1),
                  with_guard(alu_imm(CLASS_ALU64, MOV, R0, 2), 1, 1),
                  with_guard(store_imm(2, R9, 30, 0x0000_0b0a), 3, 1),
                  with_guard(alu_imm(CLASS_ALU64, MOV, R0, 4), 3, 1),
                  compare_imm(CLASS_JMP, SET, R6, 1, 4, FORM_SET),
                  store_reg(2, R9, R1, 24),
                  with_guard(alu_imm(CLASS_ALU64, MOV, R0, 3), 4, 1),
                  with_guard(alu_imm(CLASS_ALU64, LSH, R0, 1), 5, 1)], 15)
    return case


def array_counting():
    case = CaseFile("array_counting.hex", "verdict taken from window byte 0", [
        "Tile t also stores window bytes 4t to 4t + 3 through a base of -32 in",
        "R(t + 1), which has every bit from 5 up set. A base that lost any of",
        "them would put the store outside the window."])
    bases = [(tile + 1, -32 & ALL_ONES, 32 + 4 * tile) for tile in range(1, TILES)]
    case.program(base_stores(counting_words(), bases))
    return case


# Each swap result is stored as 8 bytes, so a missing zero extension or a
# wrong width shows in the window.
def swap_words(class_codes, to_big_endian, widths):
    words = [0] * STAGES
    words[0] = load(8, R2, R9, 0)
    for i in range(4):
        words[3 * i + 1] = alu_reg(CLASS_ALU64, MOV, 3 + i, R2)
        words[3 * i + 2] = byte_swap(class_codes[i], to_big_endian[i], 3 + i, widths[i])
        words[3 * i + 3] = store_reg(8, R9, 3 + i, 8 * ((i + 1) % 4))
    words[14] = alu_imm(CLASS_ALU64, MOV, R0, 2)
    return words


def array_swap():
    case = CaseFile("array_swap.hex", "byte swaps of window bytes 0 to 7",
                    ["Each case is a program and window bytes 0 to 31 expected,",
                     "eight bytes a word."])
    case.section("window bytes 0 to 7 of every packet")
    case.value(0x8877_6655_4433_2211, "bytes 7 to 0")
    swaps = [
        ("be16 be32 be64 le16", [CLASS_ALU] * 4, [1, 1, 1, 0], [16, 32, 64, 16],
         [0x0000_0000_0000_2211, 0x0000_0000_0000_1122, 0x0000_0000_1122_3344, 0x1122_3344_5566_7788]),
        ("le32 le64 be64 le16", [CLASS_ALU, CLASS_ALU, CLASS_ALU64, CLASS_ALU64], [0, 0, 1, 0], [32, 64, 64, 16],
         [0x0000_0000_0000_2211, 0x0000_0000_4433_2211, 0x8877_6655_4433_2211, 0x1122_3344_5566_7788]),
        ("ALU64 be16 be32, width 0, le32", [CLASS_ALU64, CLASS_ALU64, CLASS_ALU, CLASS_ALU64], [1, 1, 1, 0],
         [16, 32, 0, 32],
         [0x0000_0000_4433_2211, 0x0000_0000_0000_1122, 0x0000_0000_1122_3344, 0x1122_3344_5566_7788]),
    ]
    for title, class_codes, to_big_endian, widths, expected in swaps:
        case.section(title)
        case.program(swap_words(class_codes, to_big_endian, widths))
        for i, value in enumerate(expected):
            case.value(value, f"bytes {8 * i + 7} to {8 * i}")
    return case


def array_single():
    case = CaseFile("array_single.hex", "pass verdict for one packet, then idle", [
        "Tile t stores through a base of 4t plus one bit from 25 to 31, which",
        "must leave the window unchanged. Without that bit the store would",
        "write window bytes 4t to 4t + 3. The base registers run from R6 in",
        "tile 1 to R2 in tile 7, and the verdict is set last, because R0 is",
        "the base of tile 5."])
    bases = [((tile + 5) % REGS, (1 << bit) + 4 * tile, 0) for tile, bit in enumerate(UPPER_BITS, 1)]
    words = base_stores([0] * STAGES, bases)
    words[STAGES - 1] = alu_imm(CLASS_ALU64, MOV, R0, 2)
    case.program(words)
    return case


def array_commit():
    case = CaseFile("array_commit.hex", "one word for each stage, committed before a packet",
                    ["Access stages store a byte that the packet does not hold."])
    words = []
    for stage in range(STAGES):
        if stage % TILE_STAGES == 0:
            words.append(store_imm(1, R9, stage % 32, 0x5a ^ stage))
        else:
            words.append(alu_imm(CLASS_ALU64, MOV, R1, stage))
    case.program(words)
    return case


def array_refused():
    case = CaseFile("array_refused.hex", "commits refused while packets are in flight")
    words = counting_words()
    words[5] = alu_imm(CLASS_ALU64, ADD, R0, 1)
    case.program(words)
    case.section("word written to stage 5 in traffic")
    case.value(alu_imm(CLASS_ALU64, SUB, R0, 1), listing(alu_imm(CLASS_ALU64, SUB, R0, 1)))
    return case


def array_split():
    case = CaseFile("array_split.hex", "split and crossed writes of instruction words")
    words = counting_words()
    words[5] = alu_imm(CLASS_ALU64, ADD, R0, 1)
    words[9] = store_imm(4, R9, 4, 0x1122_3344)
    case.program(words)
    case.section("words written to stages 5 and 9")
    for word in (alu_imm(CLASS_ALU64, MOV, R0, 4), store_imm(2, R9, 8, 0x0000_5566)):
        case.value(word, listing(word))
    return case


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

CASES = [tile_workload, tile_edge_values, tile_byteswap, tile_guard, tile_access, tile_alu32, tile_registers,
         tile_config, tile_reset, array_workload, array_counting, array_swap, array_single, array_commit,
         array_refused, array_split]


def main():
    parser = argparse.ArgumentParser(description="write the directed test cases")
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for make in CASES:
        case = make()
        words = case.write(args.out)
        print(f"{case.name:24} {words:4d} words")


if __name__ == "__main__":
    main()
