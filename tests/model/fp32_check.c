/* FP32 cross-check against the host */
#include <inttypes.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <xmmintrin.h>

#include "fp32.h"

static uint64_t random_state = UINT64_C(0x5D0F3A21C4B9E817);

static uint64_t next_random(void)
{
    uint64_t z = (random_state += UINT64_C(0x9E3779B97F4A7C15));
    z = (z ^ (z >> 30)) * UINT64_C(0xBF58476D1CE4E5B9);
    z = (z ^ (z >> 27)) * UINT64_C(0x94D049BB133111EB);
    return z ^ (z >> 31);
}

static float to_float(uint32_t bits)
{
    float value;
    memcpy(&value, &bits, sizeof value);
    return value;
}

static uint32_t to_bits(float value)
{
    uint32_t bits;
    memcpy(&bits, &value, sizeof bits);
    return bits;
}

static int is_nan(uint32_t a)
{
    return (a & 0x7FFFFFFFu) > 0x7F800000u;
}

static uint32_t with_exponent(uint32_t bits, int exponent)
{
    return (bits & 0x807FFFFFu) | ((uint32_t)exponent << 23);
}

static const uint32_t special[] = {
    0x00000000u, 0x80000000u, 0x7F800000u, 0xFF800000u, 0x7FC00000u,
    0xFFC00001u, 0x7F800001u, 0x00800000u, 0x80800000u, 0x7F7FFFFFu,
    0xFF7FFFFFu, 0x00000001u, 0x807FFFFFu, 0x00400000u, 0x3F800000u,
    0xBF800000u, 0x40000000u, 0x00800001u, 0x00FFFFFFu, 0x3F000000u,
};

static int is_finite_normal(uint32_t a)
{
    int exponent = (a >> 23) & 0xFF;
    return exponent != 0 && exponent != 0xFF;
}

static uint32_t model_result(int operation, uint32_t a, uint32_t b)
{
    if (operation == 0)
        return fp32_add(a, b);
    if (operation == 1)
        return fp32_sub(a, b);
    return fp32_mul(a, b);
}

/* Results that round up to 2^-126 must stay normal, as the host detects
   tininess after rounding. */
static const uint32_t boundary[][2] = {
    {0x00800001u, 0x3F7FFFFEu}, {0x00800000u, 0x3F7FFFFFu}, {0x00800001u, 0x3F7FFFFFu},
    {0x7F7FFFFFu, 0x3F800001u}, {0x00800001u, 0x80800000u}, {0x00C00000u, 0x80800000u},
    {0x80FFFFFFu, 0x00800000u}, {0x7F000000u, 0x40000000u}, {0x7F7FFFFFu, 0x7F7FFFFFu},
};

/* Draw operand pairs from several classes */
static void draw_pair(int operation, uint32_t *a, uint32_t *b)
{
    uint64_t r = next_random();
    uint32_t x = (uint32_t)r;
    uint32_t y = (uint32_t)(r >> 32);
    int kind = (int)(next_random() % 9);
    int count = (int)(sizeof special / sizeof special[0]);
    int edges = (int)(sizeof boundary / sizeof boundary[0]);

    switch (kind) {
    case 0:
        break;
    case 1:
        x = with_exponent(x, (int)(next_random() % 40));
        y = with_exponent(y, (int)(next_random() % 40));
        break;
    case 2:
        x = with_exponent(x, 215 + (int)(next_random() % 41));
        y = with_exponent(y, 215 + (int)(next_random() % 41));
        break;
    case 3:
        /* Nearly cancelling operands */
        y = (x ^ 0x80000000u) + (uint32_t)(next_random() % 9) - 4;
        break;
    case 4:
        /* Exponents a few apart, or just past the rounding reach */
        y = with_exponent(y, (int)((x >> 23) & 0xFF) - (int)(next_random() % 28));
        break;
    case 5: {
        /* Products and sums that land near 2^-126 */
        int exponent = 1 + (int)(next_random() % 254);
        x = with_exponent(x, exponent);
        if (operation == 2)
            y = with_exponent(y, (128 - exponent + (int)(next_random() % 5) - 2) & 0xFF);
        else
            y = with_exponent(y ^ 0x80000000u, 1 + (int)(next_random() % 3)),
            x = with_exponent(x, 1 + (int)(next_random() % 3));
        break;
    }
    case 6: {
        /* Products near 2^128 */
        int exponent = 1 + (int)(next_random() % 254);
        x = with_exponent(x, exponent);
        if (operation == 2)
            y = with_exponent(y, (381 - exponent + (int)(next_random() % 5) - 2) & 0xFF);
        else
            x = with_exponent(x, 254), y = with_exponent(y, 253 + (int)(next_random() % 2));
        break;
    }
    case 7:
        x = boundary[next_random() % (uint64_t)edges][0];
        y = boundary[next_random() % (uint64_t)edges][1];
        break;
    default:
        x = special[next_random() % (uint64_t)count];
        if (next_random() & 1)
            y = special[next_random() % (uint64_t)count];
        break;
    }
    *a = x;
    *b = y;
}

int main(int argc, char **argv)
{
    long trials = argc > 1 ? atol(argv[1]) : 4000000;
    const char *names[3] = {"add", "sub", "mul"};
    long failures = 0;

    /* Set flush-to-zero and denormals-are-zero */
    _mm_setcsr(_mm_getcsr() | 0x8040);

    /* Compare add, sub and mul */
    for (int operation = 0; operation < 3; operation++) {
        long mismatches = 0;
        long nan_results = 0;
        long tiny_results = 0;
        long overflows = 0;
        for (long trial = 0; trial < trials; trial++) {
            uint32_t a, b, model, host;
            draw_pair(operation, &a, &b);
            if (is_finite_normal(a) && is_finite_normal(b)) {
                if ((model_result(operation, a, b) & 0x7F000000u) == 0)
                    tiny_results++;
                if ((model_result(operation, a, b) & 0x7FFFFFFFu) == 0x7F800000u)
                    overflows++;
            }
            volatile float fa = to_float(a);
            volatile float fb = to_float(b);
            if (operation == 0) {
                model = fp32_add(a, b);
                host = to_bits(fa + fb);
            } else if (operation == 1) {
                model = fp32_sub(a, b);
                host = to_bits(fa - fb);
            } else {
                model = fp32_mul(a, b);
                host = to_bits(fa * fb);
            }

            /* The host returns a NaN operand or 0xFFC00000, the model always
               the canonical NaN, so NaN results compare by class only. */
            if (is_nan(host) || is_nan(model)) {
                nan_results++;
                if (is_nan(host) && model == FP32_NAN)
                    continue;
            } else if (host == model) {
                continue;
            }
            if (mismatches < 10)
                printf("  %s %08" PRIx32 " %08" PRIx32 ": model %08" PRIx32 " host %08" PRIx32 "\n",
                       names[operation], a, b, model, host);
            mismatches++;
        }
        printf("%s: %ld operand pairs (%ld NaN, %ld below 2^-125, %ld overflowed), %ld mismatches\n",
               names[operation], trials, nan_results, tiny_results, overflows, mismatches);
        failures += mismatches;
    }

    /* Compare the 48-bit conversion */
    long mismatches = 0;
    for (long trial = 0; trial < trials; trial++) {
        int shift = (int)(next_random() % 48);
        int64_t value = (int64_t)(next_random() >> (16 + shift));
        if (next_random() & 1)
            value = -value;
        volatile float host = (float)value * 0x1p-30f;
        if (fp32_from_int48(value) != to_bits(host)) {
            if (mismatches < 10)
                printf("  convert %" PRId64 ": model %08" PRIx32 " host %08" PRIx32 "\n",
                       value, fp32_from_int48(value), to_bits(host));
            mismatches++;
        }
    }
    printf("convert: %ld values, %ld mismatches\n", trials, mismatches);
    failures += mismatches;

    /* Measure the reciprocal against a correctly rounded 1/d */
    long histogram[4] = {0, 0, 0, 0};
    for (uint32_t fraction = 0; fraction < 0x800000u; fraction++) {
        uint32_t d = 0x3F800000u | fraction;
        volatile float exact = 1.0f / to_float(d);
        long distance = labs((long)fp32_recip(d) - (long)to_bits(exact));
        histogram[distance > 3 ? 3 : distance]++;
    }
    printf("recip on [1,2): %ld exact, %ld at 1 ulp, %ld at 2 ulp, %ld beyond\n",
           histogram[0], histogram[1], histogram[2], histogram[3]);

    /* Check the ends of the exponent range */
    const uint32_t ends[] = {0x00800000u, 0x00FFFFFFu, 0x7E000000u, 0x7E7FFFFFu, 0x7E800000u, 0x7F7FFFFFu};
    for (unsigned i = 0; i < sizeof ends / sizeof ends[0]; i++) {
        volatile float exact = 1.0f / to_float(ends[i]);
        printf("recip %08" PRIx32 ": model %08" PRIx32 " host 1/d %08" PRIx32 "\n",
               ends[i], fp32_recip(ends[i]), to_bits(exact));
    }

    printf("%s\n", failures ? "FP32 CROSS-CHECK FAILED" : "FP32 CROSS-CHECK PASSED");
    return failures ? 1 : 0;
}
