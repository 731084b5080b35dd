"""YCoCg-R transform and its inverse with the output clamp."""


def clamp_colour(value):
    return min(max(value, 0), 255)


def rgb_to_ycocg(pixel):
    red, green, blue = pixel
    co = red - blue
    t = blue + (co >> 1)
    cg = green - t
    y = t + (cg >> 1)
    return (y, co, cg)


def ycocg_to_rgb(pixel):
    y, co, cg = pixel
    t = y - (cg >> 1)
    green = cg + t
    blue = t - (co >> 1)
    red = blue + co
    return (clamp_colour(red), clamp_colour(green), clamp_colour(blue))
