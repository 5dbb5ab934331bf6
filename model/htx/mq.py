# ----------------------------------------------------------------------------
# mq.py - MQ arithmetic decoder and encoder
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Probability estimation table
# ----------------------------------------------------------------------------

# ITU-T T.800 | ISO/IEC 15444-1, Annex C, Table C.2 (Qe, NMPS, NLPS, SWITCH)
QE_TABLE = (
    (0x5601,  1,  1, 1), (0x3401,  2,  6, 0), (0x1801,  3,  9, 0), (0x0AC1,  4, 12, 0),
    (0x0521,  5, 29, 0), (0x0221, 38, 33, 0), (0x5601,  7,  6, 1), (0x5401,  8, 14, 0),
    (0x4801,  9, 14, 0), (0x3801, 10, 14, 0), (0x3001, 11, 17, 0), (0x2401, 12, 18, 0),
    (0x1C01, 13, 20, 0), (0x1601, 29, 21, 0), (0x5601, 15, 14, 1), (0x5401, 16, 14, 0),
    (0x5101, 17, 15, 0), (0x4801, 18, 16, 0), (0x3801, 19, 17, 0), (0x3401, 20, 18, 0),
    (0x3001, 21, 19, 0), (0x2801, 22, 19, 0), (0x2401, 23, 20, 0), (0x2201, 24, 21, 0),
    (0x1C01, 25, 22, 0), (0x1801, 26, 23, 0), (0x1601, 27, 24, 0), (0x1401, 28, 25, 0),
    (0x1201, 29, 26, 0), (0x1101, 30, 27, 0), (0x0AC1, 31, 28, 0), (0x09C1, 32, 29, 0),
    (0x08A1, 33, 30, 0), (0x0521, 34, 31, 0), (0x0441, 35, 32, 0), (0x02A1, 36, 33, 0),
    (0x0221, 37, 34, 0), (0x0141, 38, 35, 0), (0x0111, 39, 36, 0), (0x0085, 40, 37, 0),
    (0x0049, 41, 38, 0), (0x0025, 42, 39, 0), (0x0015, 43, 40, 0), (0x0009, 44, 41, 0),
    (0x0005, 45, 42, 0), (0x0001, 45, 43, 0), (0x5601, 46, 46, 0),
)


class Contexts:
    """Context states (table index and MPS) with their reset values."""

    def __init__(self, initial_indices):
        self.initial_indices = list(initial_indices)
        self.reset()

    def reset(self):
        self.index = list(self.initial_indices)
        self.mps = [0] * len(self.initial_indices)


# ----------------------------------------------------------------------------
# Decoder (Annex C.3)
# ----------------------------------------------------------------------------

class MqDecoder:
    """Decoder over one codeword segment; bytes past its end read as 0xFF."""

    def __init__(self, data, contexts):
        self.contexts = contexts
        self.symbols = 0
        self.start(data)

    def byte_at(self, position):
        return self.data[position] if position < len(self.data) else 0xFF

    def start(self, data):
        self.data = bytes(data)
        self.position = 0
        self.c = self.byte_at(0) << 16
        self.byte_in()
        self.c = (self.c << 7) & 0xFFFFFFFF
        self.ct -= 7
        self.a = 0x8000

    def byte_in(self):
        if self.byte_at(self.position) == 0xFF:
            if self.byte_at(self.position + 1) > 0x8F:
                self.c += 0xFF00
                self.ct = 8
            else:
                self.position += 1
                self.c += self.byte_at(self.position) << 9
                self.ct = 7
        else:
            self.position += 1
            self.c += self.byte_at(self.position) << 8
            self.ct = 8

    def decode(self, context):
        self.symbols += 1
        states = self.contexts
        index = states.index[context]
        mps = states.mps[context]
        qe, next_mps, next_lps, switch = QE_TABLE[index]

        self.a -= qe
        if (self.c >> 16) < qe:
            # lower sub-interval
            if self.a < qe:
                decision = mps
                states.index[context] = next_mps
            else:
                decision = 1 - mps
                if switch:
                    states.mps[context] = 1 - mps
                states.index[context] = next_lps
            self.a = qe
            self.renormalize()
        else:
            # upper sub-interval
            self.c -= qe << 16
            if self.a & 0x8000:
                return mps
            if self.a < qe:
                decision = 1 - mps
                if switch:
                    states.mps[context] = 1 - mps
                states.index[context] = next_lps
            else:
                decision = mps
                states.index[context] = next_mps
            self.renormalize()
        return decision

    def renormalize(self):
        while True:
            if self.ct == 0:
                self.byte_in()
            self.a = (self.a << 1) & 0xFFFF
            self.c = (self.c << 1) & 0xFFFFFFFF
            self.ct -= 1
            if self.a & 0x8000:
                break


# ----------------------------------------------------------------------------
# Encoder (Annex C.2)
# ----------------------------------------------------------------------------

class MqEncoder:
    """Encoder of one codeword segment."""

    def __init__(self, contexts):
        self.contexts = contexts
        self.start()

    def start(self):
        self.a = 0x8000
        self.c = 0
        self.ct = 12
        # Entry 0 stands for the byte before the segment (BPST - 1).
        self.buffer = bytearray([0])
        self.symbols = 0

    def encode(self, context, decision):
        self.symbols += 1
        states = self.contexts
        index = states.index[context]
        mps = states.mps[context]
        qe, next_mps, next_lps, switch = QE_TABLE[index]

        self.a -= qe
        if decision == mps:
            if self.a & 0x8000:
                self.c += qe
                return
            if self.a < qe:
                self.a = qe
            else:
                self.c += qe
            states.index[context] = next_mps
        else:
            if self.a < qe:
                self.c += qe
            else:
                self.a = qe
            if switch:
                states.mps[context] = 1 - mps
            states.index[context] = next_lps
        self.renormalize()

    def renormalize(self):
        while True:
            self.a = (self.a << 1) & 0xFFFF
            self.c <<= 1
            self.ct -= 1
            if self.ct == 0:
                self.byte_out()
            if self.a & 0x8000:
                break

    def byte_out(self):
        last = len(self.buffer) - 1
        if self.buffer[last] == 0xFF:
            self.buffer.append(self.c >> 20)
            self.c &= 0xFFFFF
            self.ct = 7
        elif self.c < 0x8000000:
            self.buffer.append(self.c >> 19)
            self.c &= 0x7FFFF
            self.ct = 8
        else:
            self.buffer[last] += 1
            if self.buffer[last] == 0xFF:
                self.c &= 0x7FFFFFF
                self.buffer.append(self.c >> 20)
                self.c &= 0xFFFFF
                self.ct = 7
            else:
                # The carry bit was added to the previous byte, so it is dropped here.
                self.buffer.append((self.c >> 19) & 0xFF)
                self.c &= 0x7FFFF
                self.ct = 8

    def committed_bytes(self):
        """Bytes that later coding can no longer change except by a carry."""
        return len(self.buffer) - 1

    def segment(self):
        # A final 0xFF is dropped, since the decoder reads 0xFF past the end.
        data = bytes(self.buffer[1:])
        if data and data[-1] == 0xFF:
            data = data[:-1]
        return data

    def flush(self):
        """Default termination (Annex C.2.9), returns the segment bytes."""
        temp = self.c + self.a
        self.c |= 0xFFFF
        if self.c >= temp:
            self.c -= 0x8000
        self.c <<= self.ct
        self.byte_out()
        self.c <<= self.ct
        self.byte_out()
        if self.buffer[0] != 0:
            raise AssertionError("carry into the byte before the segment")
        return self.segment()

    def flush_predictable(self):
        """Predictable termination (Annex D.4.2), returns the segment bytes."""
        remaining = 12 - self.ct
        while remaining > 0:
            self.c <<= self.ct
            self.ct = 0
            self.byte_out()
            remaining -= self.ct
        if self.buffer[0] != 0:
            raise AssertionError("carry into the byte before the segment")
        return self.segment()
