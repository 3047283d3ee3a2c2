# ------------------------------------------------------------------
# zurna_model.py   Bit-exact channel and register model
# ------------------------------------------------------------------
import argparse
import sys

# ------------------------------------------------------------------
# Arithmetic constants
# ------------------------------------------------------------------
PHASES = 4
MAX_ERR_TAPS = 3
ERR_TAPS = 3
H1 = (1, 4, 10, 20, 31, 40, 44, 40, 31, 20, 10, 4, 1)
H2 = (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3)
TAP_MIN, TAP_MAX = -2048, 2047
Y_MIN, Y_MAX = -32768, 32767
PDELAY_MIN = 12
PIPELINE_TO_DECIMATOR = 10
TAP_UPDATE_LAG = 11


def level(code):
    return 2 * code - 15


def round_error(total):
    return (total + 512) >> 10


def round_output(total):
    return saturate((total + 8192) >> 14, Y_MIN, Y_MAX)


def saturate(value, low, high):
    return low if value < low else high if value > high else value


def sign(value):
    return (value > 0) - (value < 0)


def product_delay(pdelay):
    return max(pdelay, PDELAY_MIN) - PIPELINE_TO_DECIMATOR


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def tap_matrix(taps, err_taps):
    if taps is None:
        return [[0] * err_taps for _ in range(PHASES)]
    rows = [list(taps[f][:err_taps]) for f in range(PHASES)]
    for row in rows:
        row.extend([0] * (err_taps - len(row)))
        for value in row:
            if not TAP_MIN <= value <= TAP_MAX:
                raise ValueError(f"tap {value} outside 12-bit range")
    return rows


# ------------------------------------------------------------------
# Channel model
# ------------------------------------------------------------------
class ChannelResult:
    """Per-sample lists, index n = 4c + k: level L, dac v, transition t,
    product p, error e, corrected x. Per-cycle lists: decimated u, and
    candidate, the y that cycle c would give as an output cycle. None marks
    a value that depends on a code from before the start."""

    def __init__(self, cycles):
        samples = PHASES * cycles
        self.cycles = cycles
        self.level = [None] * samples
        self.dac = [None] * samples
        self.transition = [None] * samples
        self.product = [None] * samples
        self.error = [None] * samples
        self.corrected = [None] * samples
        self.decimated = [None] * cycles
        self.candidate = [None] * cycles
        self.working_taps = [None] * cycles
        self.outputs = []
        self.tap_history = []
        self.final_taps = None

    def output_cycles(self):
        return [entry[0] for entry in self.outputs]


class Channel:
    def __init__(self, err_taps=ERR_TAPS, qdelay=0, jdelay=0, odelay=0, pdelay=16,
                 adapt=False, taps=None, phase=0):
        if not 1 <= err_taps <= MAX_ERR_TAPS:
            raise ValueError("err_taps must be 1 to 3")
        if not (0 <= qdelay <= 127 and 0 <= jdelay <= 127):
            raise ValueError("QDELAY and JDELAY are 0 to 127")
        if not 0 <= odelay <= 1023:
            raise ValueError("ODELAY is 0 to 1023")
        if not 0 <= pdelay <= 63:
            raise ValueError("PDELAY is 0 to 63")
        self.err_taps = err_taps
        self.qdelay = qdelay
        self.jdelay = jdelay
        self.odelay = odelay
        self.pdelay = pdelay
        self.adapt = adapt
        self.taps = tap_matrix(taps, err_taps)
        self.phase = phase & 1

    def run(self, q_codes, j_codes):
        """q_codes, j_codes: per core cycle, four codes each (k = 0 oldest).
        Cycle 0 is the first cycle after the channel start."""
        cycles = len(q_codes)
        if len(j_codes) != cycles:
            raise ValueError("code streams differ in length")
        pin_q = [int(code) for row in q_codes for code in row]
        pin_j = [int(code) for row in j_codes for code in row]
        if len(pin_q) != PHASES * cycles or len(pin_j) != PHASES * cycles:
            raise ValueError("every cycle needs four codes")
        for code in pin_q:
            if not 0 <= code <= 15:
                raise ValueError(f"quantizer code {code} outside 0..15")
        for code in pin_j:
            if not -32 <= code <= 31:
                raise ValueError(f"jitter code {code} outside -32..31")

        result = ChannelResult(cycles)
        L = result.level
        v = result.dac
        t = result.transition
        p = result.product
        e = result.error
        x = result.corrected
        u = result.decimated
        y = result.candidate

        err_taps = self.err_taps
        q_shift = PHASES * self.qdelay
        j_shift = PHASES * self.jdelay
        group = product_delay(self.pdelay)
        latest = [row[:] for row in self.taps]
        working = [row[:] for row in latest]
        pending = []
        output_y = []

        for c in range(cycles):
            # taps from updates of output cycles c_m <= c - 11
            while pending and pending[0][0] <= c:
                working = pending.pop(0)[1]
            result.working_taps[c] = working

            # alignment, recombination, weighting, error filter, correction
            for f in range(PHASES):
                n = PHASES * c + f
                index = n - q_shift
                if index >= 0:
                    L[n] = level(pin_q[index])
                if n >= 2 and L[n] is not None and L[n - 1] is not None and L[n - 2] is not None:
                    v[n] = L[n] + L[n - 1] + L[n - 2]
                if n >= 3 and L[n] is not None and L[n - 3] is not None:
                    t[n] = L[n] - L[n - 3]
                index = n - j_shift
                if index >= 0 and t[n] is not None:
                    p[n] = t[n] * pin_j[index]
                if n >= err_taps - 1:
                    row = working[f]
                    total = 0
                    for k in range(err_taps):
                        if p[n - k] is None:
                            total = None
                            break
                        total += row[k] * p[n - k]
                    if total is not None:
                        e[n] = round_error(total)
                if L[n] is not None and e[n] is not None:
                    x[n] = 256 * L[n] - e[n]

            # sinc^4 decimator
            last = PHASES * c + 3
            if last >= 12:
                total = 0
                for i in range(13):
                    if x[last - i] is None:
                        total = None
                        break
                    total += H1[i] * x[last - i]
                u[c] = total

            # half-band decimator, evaluated in every cycle
            if c >= 10:
                total = 0
                for i in range(11):
                    if u[c - i] is None:
                        total = None
                        break
                    total += H2[i] * u[c - i]
                if total is not None:
                    y[c] = round_output(total)

            if (c & 1) != self.phase:
                continue

            # output sample and output alignment
            m = len(output_y)
            output_y.append(y[c])
            s = output_y[m - self.odelay] if m >= self.odelay else None
            result.outputs.append((c, y[c], s))

            # sign-sign LMS
            if not self.adapt or y[c] is None:
                continue
            first = PHASES * (c - group)
            products = []
            for f in range(PHASES):
                row = []
                for k in range(err_taps):
                    index = first + f - k
                    row.append(p[index] if index >= 0 else None)
                products.append(row)
            if any(value is None for row in products for value in row):
                continue
            direction = sign(y[c])
            latest = [[saturate(latest[f][k] + direction * sign(products[f][k]), TAP_MIN, TAP_MAX)
                       for k in range(err_taps)] for f in range(PHASES)]
            pending.append((c + TAP_UPDATE_LAG, latest))
            result.tap_history.append((c, latest))

        result.final_taps = latest
        return result


# ------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------
ID_VALUE = 0x5A444245
CONTROL_MASK = 0x000000F1
CONTROL_RESET = 0x000000F0
STATUS_MASK = 0x00000FF7
COMMAND_MASK = 0x000000F1
CHANNELS = 4

CHANNEL_FIELDS = {
    0x00: ("QDELAY", 0x07F, 0),
    0x01: ("JDELAY", 0x07F, 0),
    0x02: ("ODELAY", 0x3FF, 0),
    0x03: ("PDELAY", 0x03F, 16),
    0x04: ("ADAPT", 0x001, 0),
}
FIELD_MASKS = {name: mask for name, mask, _ in CHANNEL_FIELDS.values()}
TAP_OFFSET = 0x08
ATAP_OFFSET = 0x14
TAP_MASK = 0xFFF


def channel_base(channel):
    return 0x20 * (channel + 1)


def decode(address):
    """Returns (name, channel, phase, tap) for an address, or None when unmapped."""
    if address == 0x00:
        return ("ID", None, None, None)
    if address == 0x01:
        return ("CONTROL", None, None, None)
    if address == 0x02:
        return ("STATUS", None, None, None)
    if address == 0x03:
        return ("COMMAND", None, None, None)
    channel = (address >> 5) - 1
    if not 0 <= channel < CHANNELS:
        return None
    offset = address & 0x1F
    if offset in CHANNEL_FIELDS:
        return (CHANNEL_FIELDS[offset][0], channel, None, None)
    for name, start in (("TAP", TAP_OFFSET), ("ATAP", ATAP_OFFSET)):
        if start <= offset < start + PHASES * MAX_ERR_TAPS:
            index = offset - start
            return (name, channel, index % PHASES, index // PHASES)
    return None


class RegisterPort:
    def __init__(self, err_taps=ERR_TAPS):
        if not 1 <= err_taps <= MAX_ERR_TAPS:
            raise ValueError("err_taps must be 1 to 3")
        self.err_taps = err_taps
        self.reset()

    def reset(self):
        self.control = CONTROL_RESET
        self.status = 0
        self.fields = [{name: value for name, _, value in CHANNEL_FIELDS.values()}
                       for _ in range(CHANNELS)]
        self.taps = [[[0] * MAX_ERR_TAPS for _ in range(PHASES)] for _ in range(CHANNELS)]
        self.adapted = [[[0] * MAX_ERR_TAPS for _ in range(PHASES)] for _ in range(CHANNELS)]
        self.commands = []

    def set_status(self, rate=0, pending=0, core_reset=0, in_flight=0, current=0):
        self.status = ((rate & 1) | (pending & 1) << 1 | (core_reset & 1) << 2
                       | (in_flight & 0xF) << 4 | (current & 0xF) << 8)

    def set_adapted_taps(self, channel, taps):
        for f in range(PHASES):
            for k in range(MAX_ERR_TAPS):
                value = taps[f][k] if k < len(taps[f]) else 0
                self.adapted[channel][f][k] = to_signed(value, 12)

    def read(self, address):
        if not 0 <= address <= 0xFF:
            raise ValueError("address is 8 bits")
        decoded = decode(address)
        if decoded is None:
            return 0
        name, channel, phase, tap = decoded
        if name == "ID":
            return ID_VALUE
        if name == "CONTROL":
            return self.control
        if name == "STATUS":
            return self.status
        if name == "COMMAND":
            return 0
        if name in ("TAP", "ATAP"):
            if tap >= self.err_taps:
                return 0
            store = self.taps if name == "TAP" else self.adapted
            return store[channel][phase][tap] & 0xFFFFFFFF
        return self.fields[channel][name]

    def write(self, address, data):
        if not 0 <= address <= 0xFF:
            raise ValueError("address is 8 bits")
        if not 0 <= data <= 0xFFFFFFFF:
            raise ValueError("data is 32 bits")
        decoded = decode(address)
        if decoded is None:
            return
        name, channel, phase, tap = decoded
        if name == "CONTROL":
            self.control = data & CONTROL_MASK
        elif name == "COMMAND":
            self.commands.append((data & 1, (data >> 4) & 0xF))
        elif name == "TAP":
            if tap < self.err_taps:
                self.taps[channel][phase][tap] = to_signed(data, 12)
        elif name in FIELD_MASKS:
            self.fields[channel][name] = data & FIELD_MASKS[name]

    def channel_settings(self, channel):
        """The configuration a channel's core side works with."""
        fields = self.fields[channel]
        return {
            "qdelay": fields["QDELAY"],
            "jdelay": fields["JDELAY"],
            "odelay": fields["ODELAY"],
            "pdelay": fields["PDELAY"],
            "adapt": bool(fields["ADAPT"]),
            "taps": [row[:self.err_taps] for row in self.taps[channel]],
            "err_taps": self.err_taps,
        }


def register_table(err_taps=ERR_TAPS):
    """Rows of (address, name, access, reset, mask) for every mapped address."""
    port = RegisterPort(err_taps)
    access = {"ID": "RO", "CONTROL": "RW", "STATUS": "RO", "COMMAND": "WO",
              "TAP": "RW", "ATAP": "RO"}
    masks = {"ID": 0xFFFFFFFF, "CONTROL": CONTROL_MASK, "STATUS": STATUS_MASK,
             "COMMAND": COMMAND_MASK, "TAP": TAP_MASK, "ATAP": TAP_MASK}
    for name, mask in FIELD_MASKS.items():
        access[name] = "RW"
        masks[name] = mask
    rows = []
    for address in range(0x100):
        decoded = decode(address)
        if decoded is None:
            continue
        name, channel, phase, tap = decoded
        label = name if channel is None else f"CH{channel}.{name}"
        if tap is not None:
            label += f"[{phase}][{tap}]"
        mask = masks[name]
        if tap is not None and tap >= err_taps:
            mask = 0
        rows.append((address, label, access[name], port.read(address), mask))
    return rows


# ------------------------------------------------------------------
# Vector files
# ------------------------------------------------------------------
def hex_lines(path):
    lines = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.split("//", 1)[0].strip()
            if text:
                lines.append((number, text))
    return lines


def read_codes(path):
    q_codes, j_codes = [], []
    for number, text in hex_lines(path):
        word = int(text, 16)
        if word >> 40:
            raise ValueError(f"{path}:{number}: wider than 40 bits")
        q_codes.append([(word >> (4 * k)) & 0xF for k in range(PHASES)])
        j_codes.append([to_signed(word >> (16 + 6 * k), 6) for k in range(PHASES)])
    return q_codes, j_codes


def read_config(path, err_taps=ERR_TAPS):
    values = [int(text, 16) for _, text in hex_lines(path)]
    if len(values) != 16:
        raise ValueError(f"{path}: 16 lines expected, found {len(values)}")
    taps = [[to_signed(values[4 + PHASES * k + f], 12) for k in range(MAX_ERR_TAPS)]
            for f in range(PHASES)]
    for f in range(PHASES):
        for k in range(err_taps, MAX_ERR_TAPS):
            if taps[f][k]:
                raise ValueError(f"{path}: tap w[{f}][{k}] set beyond ERR_TAPS")
    return {"qdelay": values[0], "jdelay": values[1], "odelay": values[2],
            "pdelay": values[3], "taps": taps, "err_taps": err_taps}


def read_samples(path):
    return [None if text.lower() == "xxxx" else to_signed(int(text, 16), 16)
            for _, text in hex_lines(path)]


def sample_text(value):
    return "xxxx" if value is None else f"{value & 0xFFFF:04x}"


def encode_codes(q_row, j_row):
    word = 0
    for k in range(PHASES):
        word |= (q_row[k] & 0xF) << (4 * k)
        word |= (j_row[k] & 0x3F) << (16 + 6 * k)
    return f"{word:010x}"


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------
def command_samples(arguments):
    config = read_config(arguments.config, arguments.err_taps)
    q_codes, j_codes = read_codes(arguments.codes)
    channel = Channel(err_taps=arguments.err_taps, qdelay=config["qdelay"],
                      jdelay=config["jdelay"], odelay=config["odelay"],
                      pdelay=config["pdelay"], adapt=arguments.adapt,
                      taps=config["taps"], phase=arguments.phase)
    result = channel.run(q_codes, j_codes)
    if arguments.outputs:
        print("// cycle  y      s")
        for cycle, y, s in result.outputs:
            print(f"{cycle:7d}  {sample_text(y)}  {sample_text(s)}")
    else:
        for value in result.candidate:
            print(sample_text(value))
    if arguments.adapt:
        print("// final taps " + " ".join(str(row) for row in result.final_taps))
    return 0


def command_check(arguments):
    config = read_config(arguments.config, arguments.err_taps)
    q_codes, j_codes = read_codes(arguments.codes)
    expected = read_samples(arguments.samples)
    channel = Channel(err_taps=arguments.err_taps, qdelay=config["qdelay"],
                      jdelay=config["jdelay"], odelay=config["odelay"],
                      pdelay=config["pdelay"], taps=config["taps"])
    computed = channel.run(q_codes, j_codes).candidate
    if len(expected) != len(computed):
        print(f"CHECK FAIL: {len(expected)} sample lines for {len(computed)} code lines")
        return 1
    mismatches = [c for c in range(len(computed)) if computed[c] != expected[c]]
    for c in mismatches[:10]:
        print(f"cycle {c}: file {sample_text(expected[c])} model {sample_text(computed[c])}")
    known = sum(value is not None for value in computed)
    if mismatches:
        print(f"CHECK FAIL: {len(mismatches)} of {len(computed)} lines differ")
        return 1
    print(f"CHECK PASS: {len(computed)} lines, {known} known, first known at cycle "
          f"{next(c for c, value in enumerate(computed) if value is not None)}")
    return 0


def command_registers(arguments):
    print(f"{'addr':>4}  {'register':<20} {'access':<6} {'reset':>10} {'mask':>10}")
    for address, label, access, reset, mask in register_table(arguments.err_taps):
        reset_text = f"{reset:08x}" if access != "WO" else "-"
        print(f"  {address:02x}  {label:<20} {access:<6} {reset_text:>10} {mask:10x}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Zurna-DBE channel and register model")
    commands = parser.add_subparsers(dest="command", required=True)

    samples = commands.add_parser("samples", help="y for every cycle of a code file")
    samples.add_argument("--codes", required=True)
    samples.add_argument("--config", required=True)
    samples.add_argument("--err-taps", type=int, default=ERR_TAPS)
    samples.add_argument("--phase", type=int, default=0, help="parity of the output cycles")
    samples.add_argument("--adapt", action="store_true")
    samples.add_argument("--outputs", action="store_true", help="output samples y and s only")
    samples.set_defaults(handler=command_samples)

    check = commands.add_parser("check", help="compare a sample file with the model")
    check.add_argument("--codes", required=True)
    check.add_argument("--config", required=True)
    check.add_argument("--samples", required=True)
    check.add_argument("--err-taps", type=int, default=ERR_TAPS)
    check.set_defaults(handler=command_check)

    registers = commands.add_parser("registers", help="register map with reset values")
    registers.add_argument("--err-taps", type=int, default=ERR_TAPS)
    registers.set_defaults(handler=command_registers)

    arguments = parser.parse_args(argv)
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
