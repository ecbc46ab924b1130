import numpy as np

from tcc_model import index_of


class Setup:
    def __init__(self, pupil_radius, sigma_inner, sigma_outer, defocus_waves, obscuration=0.0, source_step=0.25):
        self.pupil_radius = pupil_radius
        self.obscuration = obscuration
        self.sigma_inner = sigma_inner
        self.sigma_outer = sigma_outer
        self.defocus_waves = defocus_waves
        self.source_step = source_step

    def source_points(self):
        limit = self.sigma_outer * self.pupil_radius
        steps = int(np.floor(limit / self.source_step))
        grid = np.arange(-steps, steps + 1) * self.source_step
        sx, sy = np.meshgrid(grid, grid)
        radius = np.hypot(sx, sy) / self.pupil_radius
        keep = (radius <= self.sigma_outer + 1e-9) & (radius >= self.sigma_inner - 1e-9)
        return sx[keep], sy[keep]

    def pupil(self, fx, fy):
        rho2 = (fx * fx + fy * fy) / (self.pupil_radius * self.pupil_radius)
        inside = (rho2 <= 1 + 1e-9) & (rho2 >= self.obscuration ** 2 - 1e-9)
        phase = 2 * np.pi * self.defocus_waves * rho2
        return np.where(inside, np.exp(1j * phase), 0)


WORKLOAD_SETUP = Setup(pupil_radius=7.0, sigma_inner=0.0, sigma_outer=0.3, defocus_waves=0.1)
WIDEBAND_SETUP = Setup(pupil_radius=8.3, sigma_inner=0.0, sigma_outer=0.1, defocus_waves=0.05, obscuration=0.8)


def tcc_matrix(setup):
    """TCC over every pair of frequencies that some shifted pupil reaches; J sums to 1."""
    sx, sy = setup.source_points()
    reach = int(np.ceil(setup.pupil_radius * (1 + setup.sigma_outer)))
    axis = np.arange(-reach, reach + 1)
    fx, fy = np.meshgrid(axis, axis)
    fx = fx.reshape(-1)
    fy = fy.reshape(-1)
    shifted = setup.pupil(fx[:, None] + sx[None, :], fy[:, None] + sy[None, :])
    used = np.any(shifted != 0, axis=1)
    fx, fy, shifted = fx[used], fy[used], shifted[used]
    weight = 1.0 / len(sx)
    tcc = (shifted * weight) @ shifted.conj().T
    return fx, fy, tcc


def select_terms(setup, count, scale=32767):
    """Largest |TCC| pairs, quantized, Hermitian pairs kept together; returns (a, b, tr, ti) lists."""
    fx, fy, tcc = tcc_matrix(setup)
    tr = np.rint(tcc.real * scale).astype(np.int64)
    ti = np.rint(tcc.imag * scale).astype(np.int64)
    magnitude = tr * tr + ti * ti
    n = len(fx)
    i1, i2 = np.nonzero((magnitude > 0) & (np.arange(n)[:, None] <= np.arange(n)[None, :]))
    order = np.lexsort((i2, i1, -magnitude[i1, i2]))

    chosen = []
    spare_diagonal = None
    for position in order:
        p, q = int(i1[position]), int(i2[position])
        size = 1 if p == q else 2
        if len(chosen) + size <= count:
            chosen.append((p, q))
            if size == 2:
                chosen.append((q, p))
        elif size == 1 and spare_diagonal is None:
            spare_diagonal = (p, q)
        if len(chosen) == count:
            break
    if len(chosen) < count:
        if spare_diagonal is None:
            raise ValueError("no diagonal term left to complete the list")
        chosen.append(spare_diagonal)

    terms = []
    for p, q in chosen:
        a = index_of(int(fx[p]), int(fy[p]))
        b = index_of(int(fx[q]), int(fy[q]))
        terms.append((a, b, int(tr[p, q]), int(ti[p, q])))
    return terms, {"pairs_nonzero": int(np.count_nonzero(magnitude)), "smallest": int(np.sqrt(min(
        tr[p, q] ** 2 + ti[p, q] ** 2 for p, q in chosen)))}
