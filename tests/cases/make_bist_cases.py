#!/usr/bin/env python3
from pathlib import Path

ADDRESSES = 256
ADDRESS_BITS = 8

# SRAM number as the BIST register reports it, the text that picks its
# instance in the partition, and its width
SRAMS = {
    0: ("g_bank[0].u_transition", 128),
    1: ("g_bank[0].u_action", 64),
    2: ("g_bank[1].u_transition", 128),
    3: ("g_bank[1].u_action", 64),
}


# Elements are numbered 1 to 7 as in the specification.
def march():
    up = range(ADDRESSES)
    down = range(ADDRESSES - 1, -1, -1)
    for a in up:
        yield 1, "write", a, 0
    for element, order, first, second in ((2, up, 0, 1), (3, up, 1, 0), (4, down, 0, 1), (5, down, 1, 0)):
        for a in order:
            yield element, "read", a, first
            yield element, "write", a, second
    for a in up:
        yield 6, "read", a, 0
    for j in range(ADDRESS_BITS):
        for a in up:
            yield 7, "write", a, 1
            yield 7, "read", a ^ (1 << j), 0
            yield 7, "write", a, 0


class Sram:
    def __init__(self, width, fault):
        self.width = width
        self.fault = fault
        self.words = [None] * ADDRESSES
        self.previous = None

    def access(self, operation, address, value):
        word = None
        if operation == "write":
            self.words[address] = [value] * self.width
        else:
            word = list(self.words[address])
            kind, fault_address, bit = self.fault or (None, None, None)
            if kind in ("stuck0", "stuck1") and address == fault_address:
                word[bit] = 1 if kind == "stuck1" else 0
            if (kind == "decoder" and address == fault_address
                    and self.previous == address ^ (1 << bit)):
                word = list(self.words[self.previous])
        self.previous = address
        return word


# Element, SRAM and address of the first read that differs, or None
def first_failure(faults):
    srams = {number: Sram(width, faults.get(number)) for number, (_, width) in SRAMS.items()}
    for element, operation, address, value in march():
        failing = []
        for number, sram in srams.items():
            word = sram.access(operation, address, value)
            if word is not None and word != [value] * sram.width:
                failing.append(number)
        if failing:
            return element, min(failing), address
    return None


def plusargs(faults, result):
    words = []
    if result is None:
        words.append("+expect_fail=0")
    else:
        _, sram, address = result
        words += ["+expect_fail=1", f"+expect_sram={sram}", f"+expect_address={address}"]
    for n, (number, (kind, address, bit)) in enumerate(sorted(faults.items())):
        words += [f"+fault{n}_at={SRAMS[number][0]}", f"+fault{n}_kind={kind}",
                  f"+fault{n}_address={address}", f"+fault{n}_bit={bit}"]
    return " ".join(words)


def main():
    cases = []

    # STUCK BITS, EACH SRAM IN TURN
    for number, (_, width) in SRAMS.items():
        cases.append((f"stuck1_sram{number}", {number: ("stuck1", 0x21 + 0x31 * number, width - 1 - 5 * number)}))
        cases.append((f"stuck0_sram{number}", {number: ("stuck0", 0xE7 - 0x2B * number, 3 + 7 * number)}))

    # DECODER
    # A word line that stays open across a change of address bit 5 alone.
    # March C- never steps between two such addresses, so only the pair
    # element finds it.
    decoder = {2: ("decoder", 0x4B, 5)}
    cases.append(("decoder_sram2", decoder))
    assert first_failure(decoder)[0] == 7

    # SEVERAL FAULTS
    # The same read fails in SRAMs 1 and 3, and the lower number is reported.
    cases.append(("same_read_sram1_sram3", {1: ("stuck1", 0x90, 17), 3: ("stuck1", 0x90, 40)}))
    # The stuck-at-1 fault of SRAM 3 is read in element 2, before the
    # stuck-at-0 fault of SRAM 0 shows in element 3.
    cases.append(("first_read_sram3", {0: ("stuck0", 0x10, 0), 3: ("stuck1", 0xC0, 63)}))

    lines = []
    for name, faults in cases:
        result = first_failure(faults)
        assert result is not None, name
        lines.append(f"{name} {plusargs(faults, result)}")

    Path(__file__).with_name("bist_faults.txt").write_text("".join(line + "\n" for line in lines))


if __name__ == "__main__":
    main()
