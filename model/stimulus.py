# Synthetic sweep physics

import math
import numpy as np

LIGHT_SPEED = 299792458.0
SWEEP_SAMPLES = 6250
ADC_MAX = 16383

LAMBDA_START = 1530.0
LAMBDA_STOP = 1570.0
SPEED_FIRST = 0.03
SPEED_SECOND = 0.015

ETALON_CROSSINGS = 511.45
ETALON_FIRST = 1.0
ETALON_OFFSET = 8000.0
ETALON_AMPLITUDE = 6000.0

GAS_POWER = 12000.0
GAS_RIPPLE = 0.04
GAS_FWHM = 0.05
FIBER_FWHM = 0.09
NOISE = 1.5


def frequency_mhz(wavelength_nm):
    return LIGHT_SPEED / (wavelength_nm * 1e-9) / 1e6


def wavelength_nm(frequency):
    return LIGHT_SPEED / (frequency * 1e6) * 1e9


def sweep_shape(x):
    return x + SPEED_FIRST / (2 * math.pi) * np.sin(2 * math.pi * x) \
        + SPEED_SECOND / (4 * math.pi) * (1 - np.cos(4 * math.pi * x))


def nominal_etalon():
    # Place the etalon so that a full sweep gives 511 crossings and the sweep starts on a
    # falling crossing, which the timestamper skips because it starts in the low state
    step = (frequency_mhz(LAMBDA_START) - frequency_mhz(LAMBDA_STOP)) / ETALON_CROSSINGS
    fsr = 2 * step
    theta_start = math.pi / 2 + ETALON_FIRST * math.pi
    phase = (theta_start - 2 * math.pi * frequency_mhz(LAMBDA_START) / fsr) % (2 * math.pi)
    first = frequency_mhz(LAMBDA_START) - ETALON_FIRST * step
    return {"fsr": fsr, "step": step, "phase": phase, "first": first}


def gas_lines(count=16, first=1532.0, spacing=2.3):
    lines = []
    for index in range(count):
        target = first + spacing * index + 0.37 * math.sin(1.7 * index)
        lines.append(int(round(frequency_mhz(target))))
    return lines


def base_scene(seed):
    rng = np.random.default_rng(seed)
    fibers = []
    for fiber in range(6):
        offset = 0.45 * fiber / 5
        gratings = []
        for index in range(12):
            gratings.append({
                "wavelength": 1531.6 + offset + 2.95 * index + rng.uniform(-0.3, 0.3),
                "amplitude": rng.uniform(1500.0, 6000.0),
                "fwhm": FIBER_FWHM * rng.uniform(0.9, 1.1),
            })
        fibers.append({"baseline": rng.uniform(150.0, 400.0), "gratings": gratings})
    dips = [{"frequency": nu, "depth": rng.uniform(0.22, 0.38), "fwhm": GAS_FWHM, "listed": True}
            for nu in gas_lines()]
    return {
        "sweep_samples": SWEEP_SAMPLES,
        "lambda_start": LAMBDA_START,
        "lambda_stop": LAMBDA_STOP,
        "fibers": fibers,
        "dips": dips,
    }


def strain_scene(scene, seed, spread_pm=6.0):
    # Move every grating by a few pm, as strain does from sweep to sweep
    rng = np.random.default_rng(seed)
    moved = {key: value for key, value in scene.items()}
    moved["fibers"] = []
    for fiber in scene["fibers"]:
        gratings = [dict(grating, wavelength=grating["wavelength"]
                         + rng.uniform(-spread_pm, spread_pm) * 1e-3)
                    for grating in fiber["gratings"]]
        moved["fibers"].append({"baseline": fiber["baseline"], "gratings": gratings})
    return moved


def laser_wavelength(scene, tau):
    x = np.asarray(tau, dtype=float) / scene["sweep_samples"]
    return scene["lambda_start"] + (scene["lambda_stop"] - scene["lambda_start"]) * sweep_shape(x)


def time_of_wavelength(scene, target):
    # Invert the monotonic sweep by bisection
    low, high = -0.2 * scene["sweep_samples"], 1.2 * scene["sweep_samples"]
    for _ in range(80):
        middle = 0.5 * (low + high)
        if laser_wavelength(scene, middle) < target:
            low = middle
        else:
            high = middle
    return 0.5 * (low + high)


def slot_signal(scene, slot, tau, etalon, rng):
    wavelength = laser_wavelength(scene, tau)
    if slot < 6:
        fiber = scene["fibers"][slot]
        value = np.full(tau.shape, fiber["baseline"])
        for grating in fiber["gratings"]:
            if grating.get("absent"):
                continue
            sigma = grating["fwhm"] / 2.3548
            value += grating["amplitude"] * np.exp(-0.5 * ((wavelength - grating["wavelength"]) / sigma) ** 2)
    elif slot == 6:
        frequency = LIGHT_SPEED / (wavelength * 1e-9) / 1e6
        value = ETALON_OFFSET + ETALON_AMPLITUDE * np.cos(2 * math.pi * frequency / etalon["fsr"]
                                                          + etalon["phase"])
    else:
        x = tau / scene["sweep_samples"]
        power = GAS_POWER * (1 + GAS_RIPPLE * np.sin(2 * math.pi * x))
        absorption = np.zeros(tau.shape)
        for dip in scene["dips"]:
            sigma = dip["fwhm"] / 2.3548
            centre = wavelength_nm(dip["frequency"])
            absorption += dip["depth"] * np.exp(-0.5 * ((wavelength - centre) / sigma) ** 2)
        value = power * (1 - absorption)
    return value + rng.normal(0.0, NOISE, tau.shape)


def stream(frames, markers, scenes, seed, etalon=None):
    # Sweep k starts at marker frame markers[k] with scenes[k]. Before the first marker the
    # laser waits at the start wavelength, where the etalon sits on a crossing, so every
    # baseline is primed close to its settled value.
    etalon = etalon or nominal_etalon()
    rng = np.random.default_rng(seed)
    samples = np.zeros(8 * frames, dtype=np.int64)
    starts = [None] + list(markers)
    owners = [scenes[0]] + list(scenes)
    lows = [0] + list(markers)
    ends = list(markers) + [frames]
    for start, low, end, scene in zip(starts, lows, ends, owners):
        if low >= end:
            continue
        frame = np.arange(low, end)
        for slot in range(8):
            if start is None:
                tau = np.zeros(frame.shape)
            else:
                tau = (frame - start) + slot / 8.0
            value = slot_signal(scene, slot, tau, etalon, rng)
            samples[8 * low + slot:8 * end:8] = np.clip(np.rint(value), 0, ADC_MAX)
    return samples


def truth_of_sweep(scene):
    # Grating wavelengths in fm and their sweep times in samples, per fiber
    truth = []
    for slot, fiber in enumerate(scene["fibers"]):
        for grating in fiber["gratings"]:
            if grating.get("absent"):
                continue
            truth.append({
                "slot": slot,
                "wavelength_fm": int(round(grating["wavelength"] * 1e6)),
                "tau": time_of_wavelength(scene, grating["wavelength"]),
            })
    return truth
