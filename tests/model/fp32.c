/* FP32 arithmetic in integer software */
#include "fp32.h"

#define SIGN_BIT 0x80000000u

static int is_nan(uint32_t a)
{
    return ((a >> 23) & 0xFF) == 0xFF && (a & 0x7FFFFF) != 0;
}

static int is_inf(uint32_t a)
{
    return (a & 0x7FFFFFFFu) == 0x7F800000u;
}

/* Subnormal inputs count as zero of their sign. */
static int is_zero(uint32_t a)
{
    return ((a >> 23) & 0xFF) == 0;
}

static int leading_bit(uint64_t value)
{
    int position = -1;
    while (value) {
        value >>= 1;
        position++;
    }
    return position;
}

/*
 * Round a magnitude to 24 significant bits, to nearest with ties to even,
 * and pack it. The value is magnitude x 2^scale. Tiny results (below 2^-126
 * after rounding with an unbounded exponent) become zero of the sign, and
 * results of 2^128 or more become infinity.
 */
static uint32_t round_pack(uint32_t sign, uint64_t magnitude, int scale)
{
    int top = leading_bit(magnitude);
    uint64_t kept;

    if (top > 23) {
        int shift = top - 23;
        uint64_t rest = magnitude & ((UINT64_C(1) << shift) - 1);
        uint64_t half = UINT64_C(1) << (shift - 1);
        kept = magnitude >> shift;
        if (rest > half || (rest == half && (kept & 1)))
            kept++;
        if (kept >> 24) {
            kept >>= 1;
            top++;
        }
    } else {
        kept = magnitude << (23 - top);
    }

    int exponent = top + scale + 127;
    if (exponent >= 255)
        return sign | 0x7F800000u;
    if (exponent < 1)
        return sign;
    return sign | ((uint32_t)exponent << 23) | ((uint32_t)kept & 0x7FFFFF);
}

uint32_t fp32_add(uint32_t a, uint32_t b)
{
    uint32_t sign_a = a & SIGN_BIT;
    uint32_t sign_b = b & SIGN_BIT;

    /* Handle NaN and infinity */
    if (is_nan(a) || is_nan(b))
        return FP32_NAN;
    if (is_inf(a) && is_inf(b))
        return sign_a == sign_b ? a : FP32_NAN;
    if (is_inf(a))
        return a;
    if (is_inf(b))
        return b;

    /* Handle zeros */
    if (is_zero(a) && is_zero(b))
        return (sign_a && sign_b) ? SIGN_BIT : 0;
    if (is_zero(a))
        return b;
    if (is_zero(b))
        return a;

    /* Order by magnitude */
    if ((a & 0x7FFFFFFFu) < (b & 0x7FFFFFFFu)) {
        uint32_t swap = a;
        a = b;
        b = swap;
        sign_a = a & SIGN_BIT;
        sign_b = b & SIGN_BIT;
    }

    int exponent_a = (a >> 23) & 0xFF;
    int exponent_b = (b >> 23) & 0xFF;
    uint64_t large = (uint64_t)((a & 0x7FFFFF) | 0x800000) << 32;
    uint64_t small = (uint64_t)((b & 0x7FFFFF) | 0x800000) << 32;

    /* Align the smaller operand and keep a sticky bit. Thirty-two bits below
       the larger operand's last place are more than rounding needs, even
       after cancellation. */
    int distance = exponent_a - exponent_b;
    if (distance >= 60) {
        small = 1;
    } else if (distance > 0) {
        uint64_t lost = small & ((UINT64_C(1) << distance) - 1);
        small >>= distance;
        if (lost)
            small |= 1;
    }

    uint64_t sum = sign_a == sign_b ? large + small : large - small;
    if (sum == 0)
        return 0;
    return round_pack(sign_a, sum, exponent_a - 127 - 55);
}

uint32_t fp32_sub(uint32_t a, uint32_t b)
{
    return fp32_add(a, b ^ SIGN_BIT);
}

uint32_t fp32_mul(uint32_t a, uint32_t b)
{
    uint32_t sign = (a ^ b) & SIGN_BIT;

    /* Handle NaN, infinity and zero */
    if (is_nan(a) || is_nan(b))
        return FP32_NAN;
    if ((is_inf(a) && is_zero(b)) || (is_zero(a) && is_inf(b)))
        return FP32_NAN;
    if (is_inf(a) || is_inf(b))
        return sign | 0x7F800000u;
    if (is_zero(a) || is_zero(b))
        return sign;

    int exponent_a = (a >> 23) & 0xFF;
    int exponent_b = (b >> 23) & 0xFF;
    uint64_t product = (uint64_t)((a & 0x7FFFFF) | 0x800000) *
                       (uint64_t)((b & 0x7FFFFF) | 0x800000);
    return round_pack(sign, product, exponent_a + exponent_b - 254 - 46);
}

uint32_t fp32_from_int48(int64_t value)
{
    if (value == 0)
        return 0;
    if (value < 0)
        return round_pack(SIGN_BIT, (uint64_t)(-value), -30);
    return round_pack(0, (uint64_t)value, -30);
}

int fp32_is_positive_finite(uint32_t a)
{
    return !(a & SIGN_BIT) && !is_zero(a) && ((a >> 23) & 0xFF) != 0xFF;
}

int recip_table(int index)
{
    int divisor = 257 + 2 * index;
    return (262144 + divisor) / (2 * divisor) - 256;
}

uint32_t fp32_recip_seed(uint32_t d)
{
    int exponent = 253 - (int)((d >> 23) & 0xFF);
    if (exponent < 1)
        return 0;
    uint32_t entry = (uint32_t)recip_table((d >> 16) & 0x7F);
    return ((uint32_t)exponent << 23) | (entry << 15);
}

uint32_t fp32_recip(uint32_t d)
{
    uint32_t x = fp32_recip_seed(d);

    /* Take two Newton steps */
    for (int step = 0; step < 2; step++) {
        uint32_t e = fp32_mul(d, x);
        uint32_t h = fp32_sub(FP32_TWO, e);
        x = fp32_mul(x, h);
    }
    return x;
}
