import numpy as np

SIZE = 64


def grid():
    y, x = np.mgrid[0:SIZE, 0:SIZE].astype(np.float64)
    return x, y


def gradient(generator):
    x, y = grid()
    slope_x, slope_y = generator.uniform(-40.0, 40.0, 2)
    curve = generator.uniform(-0.4, 0.4)
    return 2048.0 + slope_x * (x - 32) + slope_y * (y - 32) + curve * (x - 32) * (y - 32)


def edges(generator):
    x, y = grid()
    image = np.full((SIZE, SIZE), generator.uniform(800.0, 1600.0))
    for _ in range(4):
        angle = generator.uniform(0.0, np.pi)
        offset = generator.uniform(-20.0, 20.0)
        step = generator.uniform(-900.0, 900.0)
        image += step * ((x - 32) * np.cos(angle) + (y - 32) * np.sin(angle) > offset)
    centre_x, centre_y = generator.uniform(12.0, 52.0, 2)
    radius = generator.uniform(6.0, 14.0)
    image += generator.uniform(-1200.0, 1200.0) * ((x - centre_x) ** 2 + (y - centre_y) ** 2 < radius ** 2)
    return image


def texture(generator):
    x, y = grid()
    image = np.full((SIZE, SIZE), 2048.0)
    for _ in range(3):
        frequency_x, frequency_y = generator.uniform(-1.2, 1.2, 2)
        phase = generator.uniform(0.0, 2 * np.pi)
        image += generator.uniform(150.0, 500.0) * np.sin(frequency_x * x + frequency_y * y + phase)
    return image


def checker(generator):
    x, y = grid()
    period = int(generator.randint(1, 4))
    pattern = (((x // period) + (y // period)) % 2) * 2.0 - 1.0
    return 2048.0 + generator.uniform(300.0, 900.0) * pattern


def noise(generator):
    return np.full((SIZE, SIZE), generator.uniform(1000.0, 3000.0))


def spot(generator):
    x, y = grid()
    image = gradient(generator)
    corner_x, corner_y = generator.randint(4, 52, 2)
    patch = (x >= corner_x) & (x < corner_x + 8) & (y >= corner_y) & (y < corner_y + 8)
    pattern = ((x + y) % 2) * 2.0 - 1.0
    return image + patch * pattern * generator.uniform(1400.0, 1800.0)


SCENES = {
    "gradient": gradient,
    "edges": edges,
    "texture": texture,
    "checker": checker,
    "noise": noise,
    "spot": spot,
}


def scene(name, seed, noise):
    """A 12-bit test image: a deterministic scene plus Gaussian noise of the given deviation."""
    generator = np.random.RandomState(seed)
    image = SCENES[name](generator)
    image = image + generator.normal(0.0, 1.0, (SIZE, SIZE)) * noise
    return np.clip(np.rint(image), 0, 4095).astype(np.int64)
