# Shared code uses x1..x7 only (x1 link, x2 results pointer, x3..x7 scratch), so that the same source
# serves the reduced configuration (-D REDUCED).

.equ TOHOST,      0x80000000
.equ IO_BASE,     0x80000100
.equ CONST_DATA,  0x6000
.equ ICACHE_FUNC, 0x8000
.equ RESULTS,     0x10000
.equ CONFLICT,    0x12000
.equ SWEEP,       0x14000
.equ HIGH_A,      0x40003000
.equ HIGH_B,      0x7FFFFC00
.equ PROBE_DRIVER_A, 0x7000
.equ PROBE_DRIVER_B, 0x7200
.equ PROBE_A,     0xA100
.equ PROBE_B,     0xC300
.equ XORI_X5,     0x0002c293

.macro RESULT reg
    sw      \reg, 0(x2)
    addi    x2, x2, 4
.endm

.macro TEST_RR op, a, b
    li      x3, \a
    li      x4, \b
    \op     x5, x3, x4
    RESULT  x5
.endm

.macro TEST_RI op, a, imm
    li      x3, \a
    \op     x5, x3, \imm
    RESULT  x5
.endm

# calls probe functions in the order of the nibbles of sequence, lowest first, up to the nibble f
.macro PROBE_CALLS base, sequence
    li      x4, \sequence
probe_call_\@:
    andi    x3, x4, 15
    slli    x3, x3, 10
    li      x6, \base
    add     x3, x3, x6
    jalr    x1, 0(x3)
    RESULT  x5
    srli    x4, x4, 4
    li      x6, 15
    bne     x4, x6, probe_call_\@
.endm

# five functions of the given lines fill one set each per line, and a sixth, the stripe, only the even sets.
# After F0 F1 F2 F3 S F0 F4 the last word of every line is rewritten, and F2 F3 F0 F4 F1 F2 F0 then run stale
# code where the ways still hold it and fresh code where they do not. The stripe gives neighbouring sets a
# different order of lines.
.macro ICACHE_PROBE base, lines, seed
    mv      x7, x1
    li      x5, 0
    PROBE_CALLS \base, 0xf4053210
    li      x3, \base + 12
    li      x4, \seed
probe_function_\@:
    addi    x1, x3, \lines * 16
probe_word_\@:
    andi    x5, x4, 0x3ff
    xori    x5, x5, 0x5a5
    slli    x5, x5, 20
    li      x6, XORI_X5
    or      x5, x5, x6
    sw      x5, 0(x3)
    addi    x4, x4, 0x9e
    addi    x3, x3, 16
    bne     x3, x1, probe_word_\@
    addi    x3, x3, 0x400 - \lines * 16
    li      x6, \base + 12 + 0x1400
    bne     x3, x6, probe_function_\@
    fence
    li      x5, 0
    PROBE_CALLS \base, 0xf0214032
    jr      x7
.endm

# one line in every other set, each jumping to the next from its first word, so that no fetch on the wrong
# path leaves the line
.macro STRIPE
    .rept 23
    j       . + 32
    .space  28
    .endr
    ret
.endm

.macro SWEEP_STORE base
    li      x6, \base
    li      x3, 0
    li      x4, 0x400
sweep_store_\@:
    add     x5, x6, x3
    sw      x5, 0(x5)
    addi    x3, x3, 16
    bne     x3, x4, sweep_store_\@
.endm

.macro SWEEP_LOAD base
    li      x6, \base
    li      x3, 0
    li      x4, 0x400
sweep_load_\@:
    add     x5, x6, x3
    lw      x5, 0(x5)
    add     x7, x7, x5
    slli    x5, x7, 1
    srli    x7, x7, 31
    or      x7, x7, x5
    addi    x3, x3, 16
    bne     x3, x4, sweep_load_\@
.endm

.macro TEST_BR op, a, b
    li      x3, \a
    li      x4, \b
    li      x5, 1
    \op     x3, x4, taken_\@
    li      x5, 2
taken_\@:
    RESULT  x5
.endm

# every word of the first line leaves a mark on the I/O sequence, so that a stale word delivered into the first
# fill after a reset shows

_start:
    lui     x6, 0x80000
    addi    x7, x0, 0x53
    sw      x7, 0x104(x6)
    sw      x6, 0x108(x6)
    li      x2, RESULTS
    li      x1, 0
    li      x3, 0
    li      x4, 0
    li      x5, 0
    li      x6, 0
    li      x7, 0
    li      x6, IO_BASE
    li      x7, 0x5354
    sw      x7, 0(x6)

# register-register arithmetic and logic

    TEST_RR add,  0, 0
    TEST_RR add,  1, -1
    TEST_RR add,  0x7fffffff, 1
    TEST_RR add,  0x80000000, 0x80000000
    TEST_RR sub,  0, 1
    TEST_RR sub,  0x80000000, 1
    TEST_RR sub,  0x12345678, 0x87654321
    TEST_RR and,  0xff00ff00, 0x0ff00ff0
    TEST_RR or,   0xff00ff00, 0x0ff00ff0
    TEST_RR xor,  0xff00ff00, 0x0ff00ff0
    TEST_RR slt,  -1, 1
    TEST_RR slt,  1, -1
    TEST_RR slt,  0x80000000, 0x7fffffff
    TEST_RR slt,  5, 5
    TEST_RR sltu, -1, 1
    TEST_RR sltu, 1, -1
    TEST_RR sltu, 0, 0
    TEST_RR sll,  0x80000001, 0
    TEST_RR sll,  0x80000001, 1
    TEST_RR sll,  0x80000001, 31
    TEST_RR sll,  0x12345678, 0xffffffe4
    TEST_RR srl,  0x80000001, 0
    TEST_RR srl,  0x80000001, 1
    TEST_RR srl,  0x80000001, 31
    TEST_RR srl,  0x87654321, 0x3a7
    TEST_RR sra,  0x80000001, 0
    TEST_RR sra,  0x80000001, 1
    TEST_RR sra,  0x80000001, 31
    TEST_RR sra,  0x7ff00000, 0x54
    TEST_RR sra,  0x87654321, 0xffffffed

# immediate forms

    TEST_RI addi,  0, 0
    TEST_RI addi,  0x7fffffff, 1
    TEST_RI addi,  5, -2048
    TEST_RI addi,  5, 2047
    TEST_RI slti,  -5, -4
    TEST_RI slti,  -4, -5
    TEST_RI slti,  0, 0
    TEST_RI sltiu, 0, -1
    TEST_RI sltiu, -1, -1
    TEST_RI sltiu, 5, 6
    TEST_RI xori,  0x00ff00ff, -1
    TEST_RI xori,  0x00ff00ff, 0x0f0
    TEST_RI ori,   0x80000000, -2048
    TEST_RI ori,   0x00ff00ff, 0x70f
    TEST_RI andi,  0x12345678, -1
    TEST_RI andi,  0x12345678, 0x0f0
    TEST_RI slli,  0xdeadbeef, 0
    TEST_RI slli,  0xdeadbeef, 13
    TEST_RI slli,  0xdeadbeef, 31
    TEST_RI srli,  0xdeadbeef, 0
    TEST_RI srli,  0xdeadbeef, 7
    TEST_RI srli,  0xdeadbeef, 31
    TEST_RI srai,  0xdeadbeef, 0
    TEST_RI srai,  0xdeadbeef, 7
    TEST_RI srai,  0x5eadbeef, 31

# upper immediates

    lui     x5, 0xfffff
    RESULT  x5
    lui     x5, 0x00001
    RESULT  x5
    auipc   x5, 0
    RESULT  x5
    auipc   x5, 0x80000
    RESULT  x5

# forwarding at distances of one, two and three instructions

    li      x3, 7
    addi    x4, x3, 1
    add     x5, x4, x3
    sub     x6, x5, x4
    xor     x7, x6, x5
    RESULT  x4
    RESULT  x5
    RESULT  x6
    RESULT  x7
    li      x3, 100
    nop
    addi    x4, x3, 3
    nop
    nop
    add     x5, x4, x3
    nop
    nop
    nop
    add     x6, x5, x5
    RESULT  x6
    li      x3, 0x1111
    li      x3, 0x2222
    add     x4, x3, x3
    RESULT  x4

# writes to x0 are dropped, also when forwarded

    li      x3, 0x55
    addi    x0, x3, 1
    add     x4, x0, x3
    addi    x0, x0, 7
    add     x5, x0, x0
    RESULT  x4
    RESULT  x5
    li      x6, CONST_DATA
    lw      x0, 0(x6)
    add     x5, x0, x0
    RESULT  x5
    mul     x0, x3, x3
    add     x5, x0, x3
    RESULT  x5
    div     x0, x3, x3
    add     x5, x0, x3
    RESULT  x5
    jal     x0, after_x0
after_x0:
    add     x5, x0, x0
    RESULT  x5

# instructions that write no register keep every register, whatever their rd field holds

    li      x1, 0x01010101
    li      x3, 0x03030303
    li      x4, 0x04040404
    li      x5, 0x05050505
    li      x6, 0x06060606
    li      x7, 0x07070707
    .irp k, 0,1,2,3,4,5,6,7,8,9,10,11,12,13,14,15,16,17,18,19,20,21,22,23,24,25,26,27,28,29,30,31
    sw      x0, \k(x2)
    .endr
    addi    x2, x2, 32
    beq     x0, x0, squashed_a
    addi    x1, x0, -1
    addi    x3, x0, -1
squashed_a:
    jal     x0, squashed_b
    addi    x4, x0, -1
    addi    x5, x0, -1
squashed_b:
    beq     x0, x0, squashed_c
    addi    x6, x0, -1
    addi    x7, x0, -1
squashed_c:
    bne     x0, x0, squashed_c
    blt     x1, x0, squashed_c
    fence
    .irp r, 1,3,4,5,6,7
    RESULT  x\r
    .endr

# branches of every kind, taken and not taken

    TEST_BR beq,  5, 5
    TEST_BR beq,  5, 6
    TEST_BR bne,  5, 5
    TEST_BR bne,  5, 6
    TEST_BR blt,  -1, 1
    TEST_BR blt,  1, -1
    TEST_BR blt,  3, 3
    TEST_BR bge,  -1, 1
    TEST_BR bge,  1, -1
    TEST_BR bge,  3, 3
    TEST_BR bltu, -1, 1
    TEST_BR bltu, 1, -1
    TEST_BR bltu, 3, 3
    TEST_BR bgeu, -1, 1
    TEST_BR bgeu, 1, -1
    TEST_BR bgeu, 3, 3
    TEST_BR blt,  0x80000000, 0x7fffffff
    TEST_BR bltu, 0x80000000, 0x7fffffff

# a backward loop with the branch on a value just computed

    li      x3, 0
    li      x4, 37
    li      x5, 0
count_loop:
    add     x5, x5, x3
    addi    x3, x3, 1
    bne     x3, x4, count_loop
    RESULT  x5

# a taken branch and a jump squash the instructions behind them

    li      x5, 0
    beq     x0, x0, squash_a
    addi    x5, x5, 1
    addi    x5, x5, 2
squash_a:
    jal     x0, squash_b
    addi    x5, x5, 4
    addi    x5, x5, 8
squash_b:
    RESULT  x5

# jump and link, and targets with bit 1 or bit 0 set

    jal     x1, link_a
    li      x5, 0x99
link_a:
    RESULT  x1
    la      x3, link_b
    jalr    x1, 0(x3)
    li      x5, 0x98
link_b:
    RESULT  x1
    la      x3, link_c
    addi    x3, x3, 2
    jalr    x1, 0(x3)
    li      x5, 0x97
link_c:
    RESULT  x1
    la      x3, link_d
    jalr    x1, 3(x3)
    li      x5, 0x96
link_d:
    RESULT  x1
    la      x3, link_e
    jalr    x3, 0(x3)
link_e:
    RESULT  x3
    li      x5, 0
    jal     x1, link_f+2
    addi    x5, x5, 1
link_f:
    addi    x5, x5, 16
    RESULT  x5
    li      x5, 0
    beq     x0, x0, link_g+2
    addi    x5, x5, 1
link_g:
    addi    x5, x5, 32
    RESULT  x5

# a jump through a register that a load has just written

    li      x6, CONST_DATA
    lw      x3, 64(x6)
    jalr    x1, 0(x3)
    RESULT  x1
    lw      x3, 68(x6)
    nop
    jalr    x1, 0(x3)
    RESULT  x1

# loads of every width, sign and byte position

    li      x6, CONST_DATA
    lw      x5, 0(x6)
    RESULT  x5
    lw      x5, 4(x6)
    RESULT  x5
    lh      x5, 0(x6)
    RESULT  x5
    lh      x5, 2(x6)
    RESULT  x5
    lhu     x5, 0(x6)
    RESULT  x5
    lhu     x5, 2(x6)
    RESULT  x5
    lb      x5, 0(x6)
    RESULT  x5
    lb      x5, 1(x6)
    RESULT  x5
    lb      x5, 2(x6)
    RESULT  x5
    lb      x5, 3(x6)
    RESULT  x5
    lbu     x5, 0(x6)
    RESULT  x5
    lbu     x5, 1(x6)
    RESULT  x5
    lbu     x5, 2(x6)
    RESULT  x5
    lbu     x5, 3(x6)
    RESULT  x5
    lh      x5, 6(x6)
    RESULT  x5
    lhu     x5, 6(x6)
    RESULT  x5
    lb      x5, -1(x2)
    RESULT  x5

# misaligned addresses are aligned down to the access size

    lw      x5, 1(x6)
    RESULT  x5
    lw      x5, 6(x6)
    RESULT  x5
    lh      x5, 3(x6)
    RESULT  x5
    lhu     x5, 5(x6)
    RESULT  x5

# stores of every width and position, read back at once and later

    li      x6, RESULTS + 0x1000
    li      x3, 0x11223344
    sw      x3, 0(x6)
    li      x4, 0xa5
    sb      x4, 0(x6)
    lw      x5, 0(x6)
    RESULT  x5
    sb      x4, 1(x6)
    sb      x4, 2(x6)
    li      x4, 0x5a
    sb      x4, 3(x6)
    lw      x5, 0(x6)
    RESULT  x5
    li      x4, 0xbeef
    sh      x4, 4(x6)
    li      x4, 0xcafe
    sh      x4, 6(x6)
    lw      x5, 4(x6)
    RESULT  x5
    lh      x5, 6(x6)
    RESULT  x5
    li      x4, 0x01020304
    sw      x4, 9(x6)
    sh      x4, 15(x6)
    sw      x4, 16(x6)
    sb      x3, 17(x6)
    sh      x3, 22(x6)
    lw      x5, 8(x6)
    RESULT  x5
    lw      x5, 12(x6)
    RESULT  x5
    lw      x5, 16(x6)
    RESULT  x5
    lw      x5, 20(x6)
    RESULT  x5

# a load used by the next instruction, and a store of a value just loaded

    li      x6, CONST_DATA
    lw      x3, 0(x6)
    addi    x4, x3, 1
    RESULT  x4
    lw      x3, 4(x6)
    add     x4, x3, x3
    RESULT  x4
    lbu     x3, 1(x6)
    beq     x3, x0, load_branch
    addi    x3, x3, 1
load_branch:
    RESULT  x3
    lw      x3, 8(x6)
    sw      x3, 0(x2)
    lw      x4, 0(x2)
    addi    x2, x2, 4
    RESULT  x4
    lw      x3, 12(x6)
    lw      x4, 0(x6)
    add     x5, x3, x4
    RESULT  x5

# multiply

    TEST_RR mul,    0, 0
    TEST_RR mul,    7, 6
    TEST_RR mul,    -7, 6
    TEST_RR mul,    0x80000000, -1
    TEST_RR mul,    0x12345678, 0x9abcdef0
    TEST_RR mulh,   0x80000000, 0x80000000
    TEST_RR mulh,   0x80000000, 0x7fffffff
    TEST_RR mulh,   -1, -1
    TEST_RR mulh,   0x12345678, 0x9abcdef0
    TEST_RR mulhsu, 0x80000000, 0xffffffff
    TEST_RR mulhsu, -1, -1
    TEST_RR mulhsu, 0x7fffffff, 0xffffffff
    TEST_RR mulhsu, 0x12345678, 0x9abcdef0
    TEST_RR mulhu,  0xffffffff, 0xffffffff
    TEST_RR mulhu,  0x80000000, 2
    TEST_RR mulhu,  0x12345678, 0x9abcdef0

# divide, with division by zero and overflow

    TEST_RR div,  20, 6
    TEST_RR div,  -20, 6
    TEST_RR div,  20, -6
    TEST_RR div,  -20, -6
    TEST_RR div,  0x80000000, -1
    TEST_RR div,  0x80000000, 1
    TEST_RR div,  5, 0
    TEST_RR div,  -5, 0
    TEST_RR div,  0, 0
    TEST_RR div,  0x7fffffff, 0x7fffffff
    TEST_RR divu, 20, 6
    TEST_RR divu, -20, 6
    TEST_RR divu, 0xffffffff, 1
    TEST_RR divu, 5, 0
    TEST_RR divu, 0x80000000, 0xffffffff
    TEST_RR rem,  20, 6
    TEST_RR rem,  -20, 6
    TEST_RR rem,  20, -6
    TEST_RR rem,  -20, -6
    TEST_RR rem,  0x80000000, -1
    TEST_RR rem,  5, 0
    TEST_RR rem,  -5, 0
    TEST_RR remu, 20, 6
    TEST_RR remu, -20, 6
    TEST_RR remu, 5, 0
    TEST_RR remu, 0xffffffff, 0x10000

# multiply and divide results forwarded, back to back and into a branch

    li      x3, 12345
    li      x4, 67
    mul     x5, x3, x4
    mul     x6, x5, x4
    add     x7, x6, x5
    RESULT  x7
    div     x5, x6, x4
    div     x6, x5, x4
    rem     x7, x6, x3
    RESULT  x5
    RESULT  x6
    RESULT  x7
    mulhu   x5, x3, x3
    divu    x6, x3, x4
    bne     x6, x0, muldiv_branch
    li      x6, 0x777
muldiv_branch:
    RESULT  x6
    li      x6, CONST_DATA
    lw      x3, 0(x6)
    div     x5, x3, x4
    RESULT  x5
    mul     x5, x3, x4
    sw      x5, 0(x2)
    addi    x2, x2, 4
    divu    x5, x3, x4
    sw      x5, 0(x2)
    addi    x2, x2, 4

# unsupported and illegal encodings execute as NOPs

    li      x5, 0x1234
    li      x6, RESULTS + 0x1800
    sw      x5, 0(x6)
    .word   0x00000000
    .word   0xffffffff
    ecall
    ebreak
    csrrw   x5, mscratch, x3
    csrrs   x5, cycle, x0
    csrrwi  x5, mstatus, 3
    .word   0x0000028b              # custom-0 with rd = x5
    .word   0x000332b3 | 0x40000000 # add with funct7 0x20 and funct3 3
    .word   0x00033283              # ld x5, 0(x6)
    .word   0x00533023              # sd x5, 0(x6)
    .word   0x00531293 | 0x04000000 # slli with funct7 0x02
    fence.i
    RESULT  x5
    li      x7, 0
    .word   0x00002463              # branch with funct3 2, eight bytes ahead
    li      x7, 0x77
    nop
    RESULT  x7
    la      x3, jalr_skip
    li      x7, 0
    .word   0x0001a2e7              # jalr x5, 0(x3) with funct3 2
    li      x7, 0x78
jalr_skip:
    RESULT  x7
    RESULT  x5
    lw      x5, 0(x6)
    RESULT  x5

# uncached stores and loads, in program order between cached accesses

    li      x6, IO_BASE
    li      x3, 0xa1b2c3d4
    sw      x3, 4(x6)
    sw      x3, 0(x2)
    sh      x3, 8(x6)
    sh      x3, 14(x6)
    sb      x3, 16(x6)
    sb      x3, 21(x6)
    sb      x3, 26(x6)
    sb      x3, 31(x6)
    lw      x4, 0(x2)
    addi    x2, x2, 4
    RESULT  x4
    lw      x5, 4(x6)
    RESULT  x5
    lh      x5, 8(x6)
    RESULT  x5
    lhu     x5, 14(x6)
    RESULT  x5
    lb      x5, 21(x6)
    RESULT  x5
    lbu     x5, 31(x6)
    RESULT  x5
    lw      x5, 64(x6)
    RESULT  x5
    lb      x5, 67(x6)
    RESULT  x5
    lh      x5, 70(x6)
    RESULT  x5
    sw      x3, 7(x6)
    lw      x5, 5(x6)
    add     x5, x5, x3
    RESULT  x5
    li      x4, 0x80000000 + 0x7ffffff0
    sw      x3, 0(x4)
    lw      x5, 0(x4)
    RESULT  x5
    lw      x3, 4(x6)
    lw      x4, 8(x6)
    lw      x5, 12(x6)
    sw      x3, 32(x6)
    sw      x4, 36(x6)
    sw      x5, 40(x6)

# data-cache conflicts: five tags in one set force evictions and write-backs

    li      x6, CONFLICT
    li      x3, 0
    li      x4, 5
conflict_init:
    slli    x5, x3, 10
    add     x5, x5, x6
    sw      x3, 0(x5)
    sw      x3, 4(x5)
    sw      x3, 8(x5)
    sw      x3, 12(x5)
    addi    x3, x3, 1
    bne     x3, x4, conflict_init
    li      x7, 4
conflict_pass:
    li      x3, 0
conflict_line:
    slli    x5, x3, 10
    add     x5, x5, x6
    lw      x4, 0(x5)
    add     x4, x4, x7
    sw      x4, 0(x5)
    lh      x4, 6(x5)
    addi    x4, x4, 3
    sh      x4, 6(x5)
    lbu     x4, 11(x5)
    addi    x4, x4, 1
    sb      x4, 11(x5)
    addi    x3, x3, 1
    li      x4, 5
    bne     x3, x4, conflict_line
    addi    x7, x7, -1
    bne     x7, x0, conflict_pass
    li      x3, 0
conflict_sum:
    slli    x5, x3, 10
    add     x5, x5, x6
    lw      x4, 0(x5)
    RESULT  x4
    lw      x4, 4(x5)
    RESULT  x4
    lw      x4, 8(x5)
    RESULT  x4
    addi    x3, x3, 1
    li      x4, 5
    bne     x3, x4, conflict_sum

# least recently used: after A, B and A again, C evicts B, then B evicts A

    li      x6, CONFLICT + 0x40
    li      x7, CONFLICT + 0x840
    li      x3, 0xa0a0a0a0
    sw      x3, 0(x6)
    sw      x3, 0x404(x6)
    lw      x4, 0(x6)
    sw      x4, 8(x7)
    lw      x4, 0x404(x6)
    lw      x5, 0(x6)
    lw      x4, 8(x7)
    sw      x5, 12(x6)
    lw      x4, 0x404(x6)
    sw      x4, 4(x7)
    RESULT  x4

# high tags alias the same sets: store, evict, reload

    li      x3, HIGH_A
    li      x4, HIGH_B
    li      x5, 0x600dcafe
    sw      x5, 0(x3)
    sw      x3, 4(x3)
    sw      x4, 0(x4)
    sb      x5, 13(x4)
    li      x6, CONFLICT
    sw      x5, 0(x6)
    lw      x7, 0x400(x6)
    addi    x7, x6, 0x7f0
    lw      x7, 0x10(x7)
    lw      x5, 0(x3)
    RESULT  x5
    lw      x5, 4(x3)
    RESULT  x5
    lw      x5, 0(x4)
    RESULT  x5
    lw      x5, 12(x4)
    RESULT  x5
    li      x5, 0x3f0
    add     x5, x5, x4
    sw      x4, 0(x5)
    lw      x5, 0(x5)
    RESULT  x5

# every set of the data cache: after A, B and A again, C evicts B, B evicts A and A evicts C; a second
# FENCE then finds nothing dirty, and loads evict clean lines

    li      x7, 0
    SWEEP_STORE SWEEP
    SWEEP_STORE SWEEP + 0x400
    SWEEP_LOAD  SWEEP
    SWEEP_STORE SWEEP + 0x800
    SWEEP_LOAD  SWEEP + 0x400
    SWEEP_STORE SWEEP
    fence
    fence
    SWEEP_LOAD  SWEEP + 0x800
    SWEEP_LOAD  SWEEP + 0x400
    RESULT  x7

# instruction-cache conflicts: five functions in one set, called in turn

    li      x7, 3
    li      x5, 0
icache_pass:
    li      x3, ICACHE_FUNC
    jalr    x1, 0(x3)
    li      x3, ICACHE_FUNC + 0x400
    jalr    x1, 0(x3)
    li      x3, ICACHE_FUNC + 0x800
    jalr    x1, 0(x3)
    li      x3, ICACHE_FUNC + 0xc00
    jalr    x1, 0(x3)
    li      x3, ICACHE_FUNC + 0x1000
    jalr    x1, 0(x3)
    addi    x7, x7, -1
    bne     x7, x0, icache_pass
    RESULT  x5

# stale and fresh instructions after code is rewritten: which lines the instruction cache still holds
# depends on its replacement order

    jal     x1, icache_probe_a
    jal     x1, icache_probe_b

# insertion sort of a table, then a CRC over it

    li      x6, CONST_DATA + 128
    li      x3, RESULTS + 0x2000
    li      x4, 0
sort_copy:
    add     x5, x6, x4
    lw      x5, 0(x5)
    add     x7, x3, x4
    sw      x5, 0(x7)
    addi    x4, x4, 4
    li      x5, 96
    bne     x4, x5, sort_copy
    li      x4, 4
sort_outer:
    add     x6, x3, x4
    lw      x5, 0(x6)
sort_inner:
    beq     x6, x3, sort_place
    lw      x7, -4(x6)
    bge     x5, x7, sort_place
    sw      x7, 0(x6)
    addi    x6, x6, -4
    j       sort_inner
sort_place:
    sw      x5, 0(x6)
    addi    x4, x4, 4
    li      x5, 96
    bne     x4, x5, sort_outer
    li      x4, 0
    li      x7, -1
crc_word:
    add     x6, x3, x4
    lbu     x5, 0(x6)
    xor     x7, x7, x5
    li      x6, 8
crc_bit:
    andi    x5, x7, 1
    srli    x7, x7, 1
    beqz    x5, crc_skip
    li      x5, 0xedb88320
    xor     x7, x7, x5
crc_skip:
    addi    x6, x6, -1
    bnez    x6, crc_bit
    addi    x4, x4, 1
    li      x5, 96
    bne     x4, x5, crc_word
    not     x7, x7
    RESULT  x7
    li      x6, IO_BASE
    sw      x7, 48(x6)

.ifndef REDUCED
    j       full_registers
.else
    j       finish
.endif

# constants, jump targets and the sort table

.org CONST_DATA
    .word   0x8badf00d, 0x7f80ff01, 0x00c0ffee, 0x13579bdf
    .space  48
    .word   load_jump_a, load_jump_b
    .space  56
    .word   503, -87, 512, 61, 908, 170, 897, 275, 653, 426, 154, 509
    .word   612, 677, 765, 703, -1, 0x7fffffff, 0x80000000, 0, 42, 42, 7, 1

load_jump_a:
    li      x5, 0xa
    jalr    x0, 0(x1)
load_jump_b:
    li      x5, 0xb
    ret

.ifndef REDUCED

# every register of the full register file, with forwarding between them

full_registers:
    li      x8, 8
    .irp r, 9,10,11,12,13,14,15,16,17,18,19,20,21,22,23,24,25,26,27,28,29,30,31
    addi    x\r, x8, \r
    .endr
    add     x8, x31, x30
    add     x9, x8, x29
    mul     x10, x9, x28
    sub     x11, x10, x27
    div     x12, x11, x26
    li      x13, CONST_DATA
    lw      x13, 4(x13)
    add     x14, x13, x12
    xor     x15, x14, x14
    or      x16, x15, x31
    sll     x17, x16, x25
    sra     x18, x17, x24
    rem     x19, x18, x23
    sltu    x20, x19, x22
    slt     x21, x20, x21
    lui     x22, 0x12345
    auipc   x23, 1
    jal     x24, full_link
full_link:
    mulh    x25, x22, x22
    andi    x26, x25, 0x7f
    divu    x27, x25, x26
    remu    x28, x22, x26
    mulhu   x29, x28, x27
    mulhsu  x30, x29, x28
    srli    x31, x30, 3
    .irp r, 8,9,10,11,12,13,14,15,16,17,18,19,20,21,22,23,24,25,26,27,28,29,30,31
    sw      x\r, 0(x2)
    addi    x2, x2, 4
    .endr
    j       finish
.endif

finish:
    .irp r, 1,3,4,5,6,7
    sw      x\r, 0(x2)
    addi    x2, x2, 4
    .endr
    RESULT  x2
    fence
    li      x3, TOHOST
    li      x4, 1
    sw      x4, 0(x3)
finish_loop:
    j       finish_loop

# instruction-cache probes: the drivers lie in sets 0 to 12 and 32 to 44, the functions of the first fill sets
# 16 to 62 and those of the second sets 48 to 63 and 0 to 31

.org PROBE_DRIVER_A
icache_probe_a:
    ICACHE_PROBE PROBE_A, 47, 0x35

.org PROBE_DRIVER_B
icache_probe_b:
    ICACHE_PROBE PROBE_B, 48, 0x1b3

# instruction-cache conflict functions, 1 KiB apart

.org ICACHE_FUNC
    addi    x5, x5, 1
    ret
.org ICACHE_FUNC + 0x400
    addi    x5, x5, 2
    ret
.org ICACHE_FUNC + 0x800
    addi    x5, x5, 4
    ret
.org ICACHE_FUNC + 0xc00
    slli    x5, x5, 1
    ret
.org ICACHE_FUNC + 0x1000
    addi    x5, x5, 16
    ret

# probe functions as the image holds them: each line rotates x5 and adds a constant of its own

.irp k, 0,1,2,3,4
.org PROBE_A + \k * 0x400
    .irp l, 0,1,2,3,4,5,6,7,8,9,10,11,12,13,14,15,16,17,18,19,20,21,22,23,24,25,26,27,28,29,30,31,32,33,34,35,36,37,38,39,40,41,42,43,44,45,46
    slli    x6, x5, 1
    srli    x5, x5, 31
    or      x5, x5, x6
    xori    x5, x5, ((\k * 47 + \l) * 0x9e + 0x35) & 0x3ff
    .endr
    ret
.endr

.org PROBE_A + 0x1400
    STRIPE

.irp k, 0,1,2,3,4
.org PROBE_B + \k * 0x400
    .irp l, 0,1,2,3,4,5,6,7,8,9,10,11,12,13,14,15,16,17,18,19,20,21,22,23,24,25,26,27,28,29,30,31,32,33,34,35,36,37,38,39,40,41,42,43,44,45,46,47
    slli    x6, x5, 1
    srli    x5, x5, 31
    or      x5, x5, x6
    xori    x5, x5, ((\k * 48 + \l) * 0x9e + 0x1b3) & 0x3ff
    .endr
    ret
.endr

.org PROBE_B + 0x1400
    STRIPE
