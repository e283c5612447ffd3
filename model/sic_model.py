#!/usr/bin/env python3
# ============================================================================
#  sic_model.py : Arbroath-SIC bit-exact transaction-level reference model
# ============================================================================
#
#  Implements doc/specification.rst and doc/interface.rst at transaction
#  level: chip writer, code tracker, register map, the processing of each
#  window (passes A, B and C per group, Section 5) and the soft-symbol link
#  (Section 7). The datapath is integer only: Python ints, or int64 numpy
#  arrays whose values stay far below 2^62. floor is rounding toward minus
#  infinity (Python and numpy // and >> on signed integers).
#
#  The model knows nothing of cycles. Where the specification depends on
#  them, the model keeps a conservative view of a window's processing: it is
#  certainly running from BUSY_FROM to BUSY_UNTIL chips after its start, it
#  has certainly ended IDLE_FROM chips after it, and in between the outcome
#  is unknown. An access or sync error whose result depends on that unknown
#  raises ModelUncertain, so that the generator never writes a vector that
#  the RTL may legally answer differently. Overruns are not modelled.
#
#  Usage on a case folder (reads chips.memh and apb.memh, compares with
#  expect.memh and the expected read data):
#     python3 model/sic_model.py tests/cases/workload [--lanes 12]
#                                [--debug build/model/workload.txt]
# ============================================================================

import argparse
import os
import sys

import numpy as np

# ----------------------------------------------------------------------------
#  Constants of the specification
# ----------------------------------------------------------------------------
WIN = 1024                      # chips per window
EXT = 64                        # extension chips read from the filling bank
FRAME = 38400                   # chips per radio frame
LAG = 1024                      # code tracker lag in chips
NUSERS = 8
NFINGERS = 32
NPILOT = (6, 8, 5, 7)           # pilot symbols per slot, slot formats 0..3
C4 = np.array([1, 1, -1, -1], dtype=np.int64)   # C(4,1)

SYNC_ERR, OVERRUN, FRAME_ERR = 1, 2, 4

# Register offsets (interface Section 3)
CTRL, STATUS, IRQ_FLAGS, IRQ_MASK = 0x000, 0x004, 0x008, 0x00C
LOADING, FINGER_ENABLE, FINGER_ACTIVE, WINDOW_COUNT = 0x010, 0x014, 0x018, 0x01C
USER_CODE, USER_TIMING, FINGER_DELAY = 0x100, 0x120, 0x200

# Conservative view of a window's processing, in chips after its start
BUSY_FROM = 100                 # pass A is certainly over (estimates written)
BUSY_UNTIL = 300                # the passes certainly still run, no word sent
IDLE_FROM = 800                 # the drain has certainly ended

GEN_NAME = "model/gen_cases.py"


class ModelUncertain(Exception):
    """The outcome depends on cycles that the model does not know."""


# ----------------------------------------------------------------------------
#  Integer helpers
# ----------------------------------------------------------------------------
def wrap8(x):
    """Keep the low eight bits, as two's complement (numpy array)."""
    return ((x + 128) & 255) - 128


def sat(x, lo, hi):
    return lo if x < lo else hi if x > hi else x


def bitlen(x):
    return int(x).bit_length()


def s8(v):
    """Unsigned byte to signed."""
    v &= 0xFF
    return v - 256 if v & 0x80 else v


# ----------------------------------------------------------------------------
#  Long scrambling code (specification Section 4.3)
# ----------------------------------------------------------------------------
_CODE_CACHE = {}


def long_code(n):
    """Return (c1, s2) of code number n as int64 arrays of 38,400 chips."""
    n &= 0xFFFFFF
    if n in _CODE_CACHE:
        return _CODE_CACHE[n]
    length = FRAME + 25
    x = bytearray(length)
    y = bytearray(length)
    for i in range(24):
        x[i] = (n >> i) & 1
    x[24] = 1
    for i in range(25):
        y[i] = 1
    for i in range(length - 25):
        x[i + 25] = x[i + 3] ^ x[i]
        y[i + 25] = y[i + 3] ^ y[i + 2] ^ y[i + 1] ^ y[i]
    xa = np.frombuffer(bytes(x), dtype=np.uint8).astype(np.int64)
    ya = np.frombuffer(bytes(y), dtype=np.uint8).astype(np.int64)
    k = np.arange(FRAME)
    b1 = xa[k] ^ ya[k]
    b2 = (xa[k + 4] ^ xa[k + 7] ^ xa[k + 18]
          ^ ya[k + 4] ^ ya[k + 6] ^ ya[k + 17])
    c1 = 1 - 2 * b1
    c2 = 1 - 2 * b2
    sign = np.where(k % 2 == 0, 1, -1)
    s2 = sign * c2[2 * (k // 2)]
    _CODE_CACHE[n] = (c1.astype(np.int64), s2.astype(np.int64))
    return _CODE_CACHE[n]


def code_window(n, k0):
    """c1 and s2 of user chips k0 .. k0+1023 (mod 38,400)."""
    c1, s2 = long_code(n)
    idx = (k0 + np.arange(WIN)) % FRAME
    return c1[idx], s2[idx]


# ----------------------------------------------------------------------------
#  Processing of one window (specification Section 5)
# ----------------------------------------------------------------------------
class Window:
    """A window's chips: rI[a], rQ[a] for chips 0..1087 (ext included)."""

    def __init__(self, chip0):
        self.chip0 = chip0      # chip index of its chip 0
        self.i = np.zeros((2, WIN), dtype=np.int64)
        self.q = np.zeros((2, WIN), dtype=np.int64)
        self.track = None       # code tracker snapshot, set at completion


def covariance(ri, rq):
    """Sums A00, A11, A01r, A01i of Section 5.4 over chips 0..1023."""
    i0, q0, i1, q1 = ri[0, :WIN], rq[0, :WIN], ri[1, :WIN], rq[1, :WIN]
    a00 = int(np.sum(i0 * i0 + q0 * q0))
    a11 = int(np.sum(i1 * i1 + q1 * q1))
    a01r = int(np.sum(i0 * i1 + q0 * q1))
    a01i = int(np.sum(q0 * i1 - i0 * q1))
    return a00, a11, a01r, a01i


def solve(acc, load):
    a00, a11, a01r, a01i = acc
    r00, r11, r01r, r01i = a00 // 1024, a11 // 1024, a01r // 1024, a01i // 1024
    t = max(0, bitlen(max(r00, r11)) - 10)
    n00 = (r00 >> t) + load
    n11 = (r11 >> t) + load
    n01r = r01r >> t
    n01i = r01i >> t
    det0 = n00 * n11 - n01r * n01r - n01i * n01i
    det = det0 if det0 >= 1 else 1
    e = bitlen(det)
    return dict(R=(r00, r11, r01r, r01i), T=t, N=(n00, n11, n01r, n01i),
                det0=det0, det=det, e=e)


def weights(sol, h):
    """Weights of one finger from estimates h = (h0r, h0i, h1r, h1i)."""
    n00, n11, n01r, n01i = sol["N"]
    e = sol["e"]
    h0r, h0i, h1r, h1i = h
    u = (n11 * h0r - (n01r * h1r - n01i * h1i),
         n11 * h0i - (n01r * h1i + n01i * h1r),
         n00 * h1r - (n01r * h0r + n01i * h0i),
         n00 * h1i - (n01r * h0i - n01i * h0r))
    if e >= 9:
        w = [x >> (e - 9) for x in u]
    else:
        w = [x << (9 - e) for x in u]
    return tuple(sat(x, -8192, 8191) for x in w)


class Despread:
    """Despreading of one finger: local chip c reads window chip c+d."""

    def __init__(self, c1, s2, d):
        self.c1, self.s2, self.d = c1, s2, d

    def z(self, ri, rq, a):
        xi = ri[a, self.d:self.d + WIN]
        xq = rq[a, self.d:self.d + WIN]
        zi = self.c1 * (xi + self.s2 * xq)
        zq = self.c1 * (xq - self.s2 * xi)
        return zi, zq

    def dpcch(self, ri, rq, a):
        zi, zq = self.z(ri, rq, a)
        return zi.reshape(4, 256).sum(1), zq.reshape(4, 256).sum(1)

    def edpdch(self, ri, rq, a):
        zi, zq = self.z(ri, rq, a)
        return ((zi.reshape(256, 4) * C4).sum(1),
                (zq.reshape(256, 4) * C4).sum(1))


class Result:
    """Everything a processed window produced, for the link and the debug."""

    def __init__(self):
        self.words = []         # (first, last, abort, user, data)
        self.info = {}


def process_window(win, ext_i, ext_q, snap, est, lanes, dbg=None):
    """Process one window in place.

    win        : Window, chips 0..1023 of the window's bank
    ext_i/ext_q: arrays (2, 64), the extension chips of the filling bank,
                 modified in place (pass C writes them back)
    snap       : dict of the processing start snapshot
    est        : list of 32 channel estimates [valid, (h0r, h0i, h1r, h1i)],
                 updated in place
    """
    res = Result()
    info = res.info
    ri = np.concatenate([win.i, ext_i], axis=1)
    rq = np.concatenate([win.q, ext_q], axis=1)
    track = win.track
    enables = snap["enable"]
    load = snap["loading"]
    shift = snap["sym_shift"]

    # Estimates of fingers not enabled in the snapshot are cleared.
    for f in range(NFINGERS):
        if not (enables >> f) & 1:
            est[f] = [False, (0, 0, 0, 0)]

    upg = lanes // 4
    groups = [list(range(g * upg, min(NUSERS, (g + 1) * upg)))
              for g in range((NUSERS + upg - 1) // upg)]

    # Running fingers and their despreaders.
    desp = {}
    k0s = {}
    for u in range(NUSERS):
        uc, valid, n = track[u]
        if not valid:
            continue
        k0s[u] = uc
        c1, s2 = code_window(n, uc)
        for fl in range(4):
            f = 4 * u + fl
            if (enables >> f) & 1:
                desp[f] = Despread(c1, s2, snap["delay"][f])
    info["k0"] = k0s
    info["running"] = sorted(desp)

    # Stage 1 passes A(0) .. A(G-1): all read the unmodified bank.
    for g, users in enumerate(groups):
        for u in users:
            if u not in k0s:
                continue
            npilot = NPILOT[snap["slot_format"][u]]
            for fl in range(4):
                f = 4 * u + fl
                if f not in desp:
                    continue
                d0i, d0q = desp[f].dpcch(ri, rq, 0)
                d1i, d1q = desp[f].dpcch(ri, rq, 1)
                valid, h = est[f]
                h = list(h)
                for m in range(4):
                    if (k0s[u] // 256 + m) % 10 >= npilot:
                        continue
                    s = (int(d0q[m]) // 16, int(-d0i[m]) // 16,
                         int(d1q[m]) // 16, int(-d1i[m]) // 16)
                    if not valid:
                        h = list(s)
                        valid = True
                    else:
                        h = [h[j] + (s[j] - h[j]) // 4 for j in range(4)]
                est[f] = [valid, tuple(h)]
    contrib = {f for f in desp if est[f][0]}
    cusers = sorted({f // 4 for f in contrib})
    info["contrib"] = sorted(contrib)
    info["cusers"] = cusers
    info["h"] = {f: est[f][1] for f in sorted(contrib)}

    acc1 = covariance(ri, rq)
    info["residual0"] = int(np.sum(ri[:, :WIN] ** 2) + np.sum(rq[:, :WIN] ** 2))
    t_prev = {u: np.zeros(256, dtype=np.int64) for u in range(NUSERS)}
    g8 = {}
    gain = {}                   # finger -> (G0r, G0i, G1r, G1i)
    info["stages"] = []
    small_det = False
    soft = {}
    for stage in (1, 2, 3, 4):
        acc = acc1 if stage == 1 else covariance(ri, rq)
        sol = solve(acc, load)
        if sol["det0"] < 256:
            small_det = True
        w = {f: weights(sol, est[f][1]) for f in sorted(contrib)}
        st = dict(stage=stage, sol=sol, w=w, Yu={}, t={}, wraps=0)
        t_cur = {u: np.zeros(256, dtype=np.int64) for u in range(NUSERS)}
        for users in groups:
            # Pass B
            for u in users:
                fs = [f for f in range(4 * u, 4 * u + 4) if f in contrib]
                if not fs:
                    continue
                yu = np.zeros(256, dtype=np.int64)
                for f in fs:
                    e0i, e0q = desp[f].edpdch(ri, rq, 0)
                    e1i, e1q = desp[f].edpdch(ri, rq, 1)
                    if stage > 1:
                        gr0, gi0, gr1, gi1 = gain[f]
                        tp = t_prev[u]
                        e0i = e0i + 2 * tp * gr0
                        e0q = e0q + 2 * tp * gi0
                        e1i = e1i + 2 * tp * gr1
                        e1q = e1q + 2 * tp * gi1
                    w0r, w0i, w1r, w1i = w[f]
                    yu += (w0r * e0i + w0i * e0q + w1r * e1i + w1i * e1q) // 64
                st["Yu"][u] = yu
                if stage < 4:
                    t_cur[u] = np.where(yu >= 0, 1, -1).astype(np.int64)
                else:
                    soft[u] = np.clip(yu >> shift, -128, 127)
                # Amplitude ratio after pass B of stage 1
                if stage == 1:
                    su = int(np.sum(np.abs(yu)))
                    qu = 0
                    for f in fs:
                        h = est[f][1]
                        w0r, w0i, w1r, w1i = w[f]
                        qu += (w0r * h[0] + w0i * h[1]
                               + w1r * h[2] + w1i * h[3]) // 64
                    g8[u] = 0 if qu <= 0 else min(127, su // (8 * qu))
                    for f in fs:
                        gain[f] = tuple((x * g8[u]) >> 6 for x in est[f][1])
                    st.setdefault("SuQu", {})[u] = (su, qu)
            if stage == 4:
                continue
            # Pass C
            vi = np.zeros((2, WIN + EXT), dtype=np.int64)
            vq = np.zeros((2, WIN + EXT), dtype=np.int64)
            for u in users:
                dt = np.repeat(t_cur[u] - t_prev[u], 4)
                for f in range(4 * u, 4 * u + 4):
                    if f not in contrib:
                        continue
                    ds = desp[f]
                    base = dt * np.tile(C4, 256) * ds.c1
                    for a in range(2):
                        gr, gi = gain[f][2 * a], gain[f][2 * a + 1]
                        vi[a, ds.d:ds.d + WIN] += base * (gr - ds.s2 * gi)
                        vq[a, ds.d:ds.d + WIN] += base * (gi + ds.s2 * gr)
            ni = ri - (vi >> 2)
            nq = rq - (vq >> 2)
            st["wraps"] += int(np.sum((ni < -128) | (ni > 127))
                               + np.sum((nq < -128) | (nq > 127)))
            ri = wrap8(ni)
            rq = wrap8(nq)
        if stage < 4:
            st["t"] = {u: t_cur[u].copy() for u in cusers}
            t_prev = t_cur
        st["residual"] = int(np.sum(ri[:, :WIN] ** 2) + np.sum(rq[:, :WIN] ** 2))
        info["stages"].append(st)
    info["g8"] = g8
    info["small_det"] = small_det
    info["soft"] = soft

    # Extension chips are written back into the filling bank.
    ext_i[:, :] = ri[:, WIN:]
    ext_q[:, :] = rq[:, WIN:]

    # Link words (Section 7.1)
    first = True
    for u in cusers:
        sv = soft[u] & 0xFF
        for j in range(64):
            data = (int(sv[4 * j]) | int(sv[4 * j + 1]) << 8
                    | int(sv[4 * j + 2]) << 16 | int(sv[4 * j + 3]) << 24)
            res.words.append((first, j == 63, False, u, data))
            first = False
    if dbg is not None:
        write_debug(dbg, snap, info, res)
    return res


def write_debug(fh, snap, info, res):
    p = lambda *a: print(*a, file=fh)
    p("=" * 78)
    p("window %d (chip 0 at chip index %d)  processing start at chip index %d"
      % (snap["window"], snap["chip0"], snap["chip"]))
    p("  ENABLE snapshot 0x%08x  LOADING %d  SYM_SHIFT %d"
      % (snap["enable"], snap["loading"], snap["sym_shift"]))
    for u, k0 in sorted(info["k0"].items()):
        p("  user %d  k0 %d  (slot symbol %d)  code 0x%06x  slot format %d"
          % (u, k0, (k0 // 256) % 10, snap["code_loaded"][u], snap["slot_format"][u]))
    p("  running fingers     ", info["running"])
    p("  contributing fingers", info["contrib"])
    for f, h in info["h"].items():
        p("  h f%-2d (user %d, d %2d)  h0 %6d %+6dj  h1 %6d %+6dj"
          % (f, f // 4, snap["delay"][f], h[0], h[1], h[2], h[3]))
    for st in info["stages"]:
        s = st["stage"]
        name = "final" if s == 4 else "stage %d" % s
        sol = st["sol"]
        p("  --- %s" % name)
        p("    R %s  T %d  N %s  det %d (before replacement %d)  e %d"
          % (sol["R"], sol["T"], sol["N"], sol["det"], sol["det0"], sol["e"]))
        for f, w in st["w"].items():
            p("    w f%-2d  w0 %6d %+6dj  w1 %6d %+6dj" % (f, w[0], w[1], w[2], w[3]))
        for u, (su, qu) in sorted(st.get("SuQu", {}).items()):
            p("    ratio user %d  Su %d  Qu %d  g8 %d" % (u, su, qu, info["g8"][u]))
        for u, yu in sorted(st["Yu"].items()):
            p("    Yu user %d  q0..15 %s" % (u, " ".join(str(int(x)) for x in yu[:16])))
        for u, t in sorted(st["t"].items()):
            bits = "".join("1" if x > 0 else "0" for x in t)
            p("    t user %d  %s" % (u, hex(int(bits, 2)) if bits else ""))
        p("    residual energy after pass(es) %d   wrapped components %d"
          % (st["residual"], st["wraps"]))
    p("  words %d" % len(res.words))


# ----------------------------------------------------------------------------
#  The block: chip writer, code tracker, registers, link
# ----------------------------------------------------------------------------
class SicModel:
    def __init__(self, lanes=16, debug=None):
        if lanes not in (12, 16):
            raise ValueError("LANES must be 12 or 16")
        self.lanes = lanes
        self.dbg = debug
        # registers (reset values of interface Section 3)
        self.enable = 0
        self.sym_shift = 8
        self.irq = 0
        self.irq_mask = 0
        self.loading = 0x10
        self.finger_enable = 0
        self.user_code = [0] * NUSERS
        self.user_offset = [0] * NUSERS
        self.user_fmt = [0] * NUSERS
        self.delay = [0] * NFINGERS
        self.small_det = False
        self.completed = 0
        self.abandoned = 0
        # chip writer
        self.aligned = False
        self.count = 0
        self.filling = None
        self.waiting = None
        self.ref_valid = False
        self.p = 0
        # code tracker
        self.code_valid = [False] * NUSERS
        self.code_loaded = [0] * NUSERS
        # channel estimates
        self.est = [[False, (0, 0, 0, 0)] for _ in range(NFINGERS)]
        # processing and link
        self.proc = None
        self.words = []
        self.windows = []       # per processed window: (snap, info)
        self.nwindow = 0        # windows started (since alignment)
        self.events = []        # chip indices of events (for access checks)
        self.starts = []        # processing decision chips

    # -- processing view -----------------------------------------------------
    def _retire(self, i):
        pr = self.proc
        if pr is not None and i - pr["start"] >= IDLE_FROM:
            self.words.extend(pr["words"])
            self.completed += 1
            self.proc = None

    def _phase(self, i):
        pr = self.proc
        if pr is None:
            return "idle"
        d = i - pr["start"]
        if d < BUSY_UNTIL:
            return "busy"
        return "unknown"

    def _abandon_word(self):
        self.words.append((True, True, True, 0, 0))
        self.abandoned += 1

    def _invalidate_frame(self):
        self.ref_valid = False
        self.code_valid = [False] * NUSERS

    # -- chips -----------------------------------------------------------------
    def chip(self, i, sync, frame, smp):
        self._retire(i)
        if sync or frame:
            self.events.append(i)
        if not self.aligned:
            if not sync:
                if frame:
                    self.irq |= FRAME_ERR
                return
            self.aligned = True
            self.count = 0
            self.filling = Window(i)
            completed = False
        else:
            nxt = (self.count + 1) % WIN
            completed = False
            if sync and nxt != 0:
                self._sync_error(i)
                self.count = 0
                self.filling = Window(i)
            else:
                self.count = nxt
                if nxt == 0:
                    self.waiting = self.filling
                    self.filling = Window(i)
                    completed = True
        c = self.count
        w = self.filling
        w.i[0, c], w.q[0, c], w.i[1, c], w.q[1, c] = smp
        if c == 0:
            self.events.append(i)
        # frame reference
        if self.ref_valid:
            self.p = (self.p + 1) % FRAME
        if frame:
            if not self.ref_valid:
                if c % 256 == 0:
                    self.ref_valid = True
                    self.p = 0
                else:
                    self.irq |= FRAME_ERR
            elif self.p != 0:
                self.irq |= FRAME_ERR
                self._invalidate_frame()
        # code tracker: load at user chip 0, then the window snapshot
        ucs = [None] * NUSERS
        if self.ref_valid:
            for u in range(NUSERS):
                uc = (self.p - LAG - 256 * self.user_offset[u]) % FRAME
                ucs[u] = uc
                if uc == 0:
                    self.code_valid[u] = True
                    self.code_loaded[u] = self.user_code[u]
                    self.events.append(i)
        if c == 0 and completed:
            self.waiting.track = [(ucs[u], self.code_valid[u], self.code_loaded[u])
                                  for u in range(NUSERS)]
        # processing start
        if c == EXT - 1 and self.waiting is not None:
            self.starts.append(i)
            win = self.waiting
            self.waiting = None
            if self.enable:
                self._start(i, win)

    def _sync_error(self, i):
        self.irq |= SYNC_ERR
        pr = self.proc
        if pr is not None:
            d = i - pr["start"]
            if d < BUSY_FROM or d >= BUSY_UNTIL:
                raise ModelUncertain("sync error at chip %d, %d chips after a "
                                     "processing start" % (i, d))
            self.proc = None
            self._abandon_word()
        if self.waiting is not None:
            self.waiting = None
            self._abandon_word()
        self._invalidate_frame()

    def _start(self, i, win):
        snap = dict(window=self.nwindow, chip0=win.chip0, chip=i,
                    enable=self.finger_enable,
                    loading=self.loading, sym_shift=self.sym_shift,
                    delay=list(self.delay), slot_format=list(self.user_fmt),
                    code_loaded=[t[2] for t in win.track])
        self.nwindow += 1
        f = self.filling
        ext_i = f.i[:, :EXT]
        ext_q = f.q[:, :EXT]
        res = process_window(win, ext_i, ext_q, snap, self.est, self.lanes, self.dbg)
        if res.info["small_det"]:
            self.small_det = True
        self.windows.append((snap, res.info))
        self.proc = dict(start=i, enable=snap["enable"], words=res.words)

    # -- APB -------------------------------------------------------------------
    def access(self, i, write, addr, data):
        """One APB access after chip i. Returns (pslverr, read data)."""
        self._retire(i)
        ph = self._phase(i)
        views = ("busy", "idle") if ph == "unknown" else (ph,)
        outs = [self._access_view(v, write, addr, data) for v in views]
        if any((o[0], o[1], o[3]) != (outs[0][0], outs[0][1], outs[0][3])
               for o in outs):
            raise ModelUncertain("access at chip %d (%s 0x%03x) depends on the "
                                 "end of processing" % (i, "write" if write else
                                                        "read", addr))
        err, rdata, upd, _ = outs[0]
        if upd:
            upd()
        return err, rdata

    def _access_view(self, view, write, addr, data):
        pr = self.proc
        busy = view == "busy"
        active = pr["enable"] if (busy and pr is not None) else 0
        completed = self.completed + (1 if (pr is not None and not busy) else 0)
        a = addr & 0xFFC
        data &= 0xFFFFFFFF
        ERR = (True, 0, None, None)
        if a == CTRL:
            if write:
                def upd():
                    self.enable = data & 1
                    self.sym_shift = (data >> 8) & 0x1F
                return (False, 0, upd, ("ctrl", data & 0x1F01))
            return (False, self.enable | self.sym_shift << 8, None, None)
        if a == STATUS:
            if write:
                return ERR
            v = (int(self.ref_valid) | int(busy and pr is not None) << 1
                 | int(self.aligned) << 2 | int(self.small_det) << 3)
            return (False, v, None, None)
        if a == IRQ_FLAGS:
            if write:
                def upd():
                    self.irq &= ~(data & 7)
                return (False, 0, upd, ("irq", data & 7))
            return (False, self.irq, None, None)
        if a == IRQ_MASK:
            if write:
                def upd():
                    self.irq_mask = data & 7
                return (False, 0, upd, ("mask", data & 7))
            return (False, self.irq_mask, None, None)
        if a == LOADING:
            if write:
                def upd():
                    self.loading = (data & 0xFF) or 1
                return (False, 0, upd, ("load", data & 0xFF))
            return (False, self.loading, None, None)
        if a == FINGER_ENABLE:
            if write:
                def upd():
                    self.finger_enable = data
                return (False, 0, upd, ("fe", data))
            return (False, self.finger_enable, None, None)
        if a == FINGER_ACTIVE:
            if write:
                return ERR
            return (False, active, None, None)
        if a == WINDOW_COUNT:
            if write:
                return ERR
            return (False, (completed & 0xFFFF) | (self.abandoned & 0xFFFF) << 16,
                    None, None)
        if USER_CODE <= a < USER_TIMING + 4 * NUSERS:
            timing = a >= USER_TIMING
            u = (a - (USER_TIMING if timing else USER_CODE)) // 4
            if not write:
                if timing:
                    return (False, self.user_offset[u] | self.user_fmt[u] << 8,
                            None, None)
                return (False, self.user_code[u], None, None)
            mask = 0xF << (4 * u)
            if (self.finger_enable | active) & mask:
                return ERR
            if timing and (data & 0xFF) > 149:
                return ERR

            def upd():
                if timing:
                    self.user_offset[u] = data & 0xFF
                    self.user_fmt[u] = (data >> 8) & 3
                else:
                    self.user_code[u] = data & 0xFFFFFF
                self.code_valid[u] = False
            return (False, 0, upd, ("user", u, data))
        if FINGER_DELAY <= a < FINGER_DELAY + 4 * NFINGERS:
            f = (a - FINGER_DELAY) // 4
            if not write:
                return (False, self.delay[f], None, None)
            if ((self.finger_enable | active) >> f) & 1:
                return ERR

            def upd():
                self.delay[f] = data & 0x3F
            return (False, 0, upd, ("delay", f, data & 0x3F))
        return ERR

    def finish(self):
        if self.proc is not None:
            self.words.extend(self.proc["words"])
            self.completed += 1
            self.proc = None


# ----------------------------------------------------------------------------
#  Running a case
# ----------------------------------------------------------------------------
def run(chips, accesses, lanes=16, debug=None):
    """Run the model over a chip stream and an access list.

    chips   : list of (sync, frame, i0, q0, i1, q1), signed samples
    accesses: list of (index, write, addr, data), in file order
    Returns (model, results) with results[k] = (pslverr, read data).
    """
    m = SicModel(lanes=lanes, debug=debug)
    by_index = {}
    for k, acc in enumerate(accesses):
        by_index.setdefault(acc[0], []).append(k)
    results = [None] * len(accesses)

    def do(idx):
        for k in by_index.get(idx, ()):
            _, write, addr, data = accesses[k]
            results[k] = m.access(idx, write, addr, data)

    do(0)
    for i, ch in enumerate(chips):
        m.chip(i, ch[0], ch[1], ch[2:])
        if i:
            do(i)
    m.finish()
    if max(by_index, default=0) >= len(chips):
        raise ValueError("access after the last chip")
    check_placement(m, by_index)
    return m, results


def check_placement(m, by_index):
    """No access near a processing start, nor next to a chip event."""
    starts = np.array(m.starts or [-10 ** 9])
    ev = np.array(sorted(set(m.events)) or [-10 ** 9])
    for idx, ks in by_index.items():
        if idx == 0:
            continue
        if np.min(np.abs(starts - idx)) < 100:
            raise ModelUncertain("access at chip %d within 100 chips of a "
                                 "processing start" % idx)
        hi = idx + 2 * len(ks) + 2
        if np.any((ev >= idx) & (ev <= hi)):
            raise ModelUncertain("access at chip %d next to a chip event" % idx)


# ----------------------------------------------------------------------------
#  Vector files (verification Section 2)
# ----------------------------------------------------------------------------
OP_WRITE, OP_WRITE_ERR, OP_READ, OP_READ_ERR, OP_READ_ANY, OP_END = 1, 2, 3, 4, 5, 15


def _lines(path):
    out = []
    with open(path) as fh:
        for ln in fh:
            ln = ln.split("//")[0].strip()
            if ln:
                out.append(int(ln, 16))
    return out


def read_chips(path):
    chips = []
    for v in _lines(path):
        if v >> 35 & 1:
            break
        chips.append((v >> 32 & 1, v >> 33 & 1, s8(v >> 24), s8(v >> 16),
                      s8(v >> 8), s8(v)))
    return chips


def read_apb(path):
    accs = []
    for v in _lines(path):
        op = v >> 60 & 0xF
        if op == OP_END:
            break
        accs.append(dict(index=v >> 64, op=op, addr=v >> 48 & 0xFFF,
                         data=v & 0xFFFFFFFF))
    return accs


def read_expect(path):
    words = []
    for v in _lines(path):
        if v >> 39 & 1:
            break
        words.append((bool(v >> 36 & 1), bool(v >> 37 & 1), bool(v >> 38 & 1),
                      v >> 32 & 7, v & 0xFFFFFFFF))
    return words


def word_line(w):
    first, last, abort, user, data = w
    return "%010x" % (int(abort) << 38 | int(last) << 37 | int(first) << 36
                      | user << 32 | data)


def chip_line(ch):
    sync, frame, i0, q0, i1, q1 = ch
    return "%09x" % (frame << 33 | sync << 32 | (i0 & 255) << 24 | (q0 & 255) << 16
                     | (i1 & 255) << 8 | (q1 & 255))


def apb_line(index, op, addr, data):
    return "%08x%01x%03x0000%08x" % (index, op, addr & 0xFFF, data & 0xFFFFFFFF)


def run_folder(folder, lanes=16, debug=None):
    """Run the model on a case folder; return a list of mismatch texts."""
    chips = read_chips(os.path.join(folder, "chips.memh"))
    accs = read_apb(os.path.join(folder, "apb.memh"))
    expect = read_expect(os.path.join(folder, "expect.memh"))
    seq = [(a["index"], a["op"] in (OP_WRITE, OP_WRITE_ERR), a["addr"], a["data"])
           for a in accs]
    m, res = run(chips, seq, lanes=lanes, debug=debug)
    errs = []
    for a, (err, rdata) in zip(accs, res):
        op = a["op"]
        want_err = op in (OP_WRITE_ERR, OP_READ_ERR)
        if op != OP_READ_ANY and err != want_err:
            errs.append("chip %d addr 0x%03x op %d: model pslverr %d"
                        % (a["index"], a["addr"], op, err))
        if op == OP_READ and rdata != a["data"]:
            errs.append("chip %d addr 0x%03x: model reads 0x%08x, file 0x%08x"
                        % (a["index"], a["addr"], rdata, a["data"]))
    if m.words != expect:
        n = min(len(m.words), len(expect))
        k = next((j for j in range(n) if m.words[j] != expect[j]), n)
        errs.append("words differ: model %d, file %d, first difference at word %d"
                    % (len(m.words), len(expect), k))
    return errs


def main():
    ap = argparse.ArgumentParser(description="Arbroath-SIC reference model")
    ap.add_argument("case", help="case folder with chips.memh, apb.memh, expect.memh")
    ap.add_argument("--lanes", type=int, default=12, choices=(12, 16))
    ap.add_argument("--debug", help="write intermediate values to this file")
    args = ap.parse_args()
    fh = None
    if args.debug:
        os.makedirs(os.path.dirname(os.path.abspath(args.debug)), exist_ok=True)
        fh = open(args.debug, "w")
    try:
        errs = run_folder(args.case, lanes=args.lanes, debug=fh)
    finally:
        if fh:
            fh.close()
    for e in errs:
        print("MISMATCH", e)
    print("%s: %s with LANES=%d" % (args.case, "FAIL" if errs else "PASS", args.lanes))
    return 1 if errs else 0


if __name__ == "__main__":
    sys.exit(main())
