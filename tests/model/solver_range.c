/* Range of the solver's operands over adversarial captures */
#include <inttypes.h>
#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "dpda_model.h"
#include "fp32.h"

#define PI 3.14159265358979323846
#define FAMILIES 8

struct range {
    uint64_t operands;
    uint64_t multiplier_special;
    uint64_t multiplier_high;
    uint64_t adder_special;
    uint32_t largest;
};

static uint64_t random_state = UINT64_C(0x2545F4914F6CDD1D);
static struct range seen[2];
static int outcome;

static uint64_t next_random(void)
{
    uint64_t z = (random_state += UINT64_C(0x9E3779B97F4A7C15));
    z = (z ^ (z >> 30)) * UINT64_C(0xBF58476D1CE4E5B9);
    z = (z ^ (z >> 27)) * UINT64_C(0x94D049BB133111EB);
    return z ^ (z >> 31);
}

static double uniform(void)
{
    return ((double)(next_random() >> 11) + 0.5) * 0x1p-53;
}

static int quantize(double value)
{
    double rounded = value >= 0 ? floor(value + 0.5) : -floor(-value + 0.5);
    if (rounded > 32767)
        return 32767;
    if (rounded < -32768)
        return -32768;
    return (int)rounded;
}

/* Note pin b of a solver multiplier, or an operand of an adder. The model
   passes each multiplier's pin b second, as the RTL's operand select does. */
static void note(uint32_t value, int multiplier)
{
    struct range *r = &seen[outcome];
    uint32_t field = (value >> 23) & 0xFF;
    uint32_t magnitude = value & 0x7FFFFFFF;

    r->operands++;
    if (field == 255) {
        if (multiplier)
            r->multiplier_special++;
        else
            r->adder_special++;
    } else if (multiplier && field >= 253 && (value & 0x7FFFFF) != 0) {
        r->multiplier_high++;
    }
    if (multiplier && field != 255 && magnitude > r->largest)
        r->largest = magnitude;
}

static uint32_t mul(uint32_t a, uint32_t b)
{
    note(b, 1);
    return fp32_mul(a, b);
}

static uint32_t add(uint32_t a, uint32_t b)
{
    note(a, 0);
    note(b, 0);
    return fp32_add(a, b);
}

static uint32_t sub(uint32_t a, uint32_t b)
{
    note(a, 0);
    note(b, 0);
    return fp32_sub(a, b);
}

/* Reciprocal, whose unit has its own multiplier and adder */
static uint32_t recip(uint32_t d)
{
    return fp32_recip(d);
}

/* The model's solver in the model's order, with every operation noted. It
   returns 1 on a pivot error, and its coefficients must equal the model's. */
static int solve(uint32_t lambda, const struct result *input, uint32_t c_re[SIZE], uint32_t c_im[SIZE])
{
    static uint32_t a_re[SIZE][SIZE], a_im[SIZE][SIZE];
    uint32_t v_re[SIZE], v_im[SIZE], y_re[SIZE], y_im[SIZE], s[SIZE];

    memcpy(a_re, input->gram_re, sizeof a_re);
    memcpy(a_im, input->gram_im, sizeof a_im);
    for (int i = 0; i < SIZE; i++)
        a_re[i][i] = add(a_re[i][i], lambda);

    for (int k = 0; k < SIZE; k++) {
        uint32_t d = a_re[k][k];
        if (!fp32_is_positive_finite(d))
            return 1;
        s[k] = recip(d);
        for (int i = k + 1; i < SIZE; i++) {
            v_re[i] = a_re[i][k];
            v_im[i] = a_im[i][k];
            a_re[i][k] = mul(v_re[i], s[k]);
            a_im[i][k] = mul(v_im[i], s[k]);
        }
        for (int j = k + 1; j < SIZE; j++) {
            for (int i = j; i < SIZE; i++) {
                uint32_t pr = add(mul(a_re[i][k], v_re[j]), mul(a_im[i][k], v_im[j]));
                uint32_t pi = sub(mul(a_im[i][k], v_re[j]), mul(a_re[i][k], v_im[j]));
                a_re[i][j] = sub(a_re[i][j], pr);
                if (i != j)
                    a_im[i][j] = sub(a_im[i][j], pi);
            }
        }
    }

    memcpy(y_re, input->r_re, sizeof y_re);
    memcpy(y_im, input->r_im, sizeof y_im);
    for (int k = 0; k < SIZE; k++) {
        for (int i = k + 1; i < SIZE; i++) {
            uint32_t qr = sub(mul(a_re[i][k], y_re[k]), mul(a_im[i][k], y_im[k]));
            uint32_t qi = add(mul(a_re[i][k], y_im[k]), mul(a_im[i][k], y_re[k]));
            y_re[i] = sub(y_re[i], qr);
            y_im[i] = sub(y_im[i], qi);
        }
    }
    for (int i = 0; i < SIZE; i++) {
        c_re[i] = mul(y_re[i], s[i]);
        c_im[i] = mul(y_im[i], s[i]);
    }
    for (int k = SIZE - 1; k >= 0; k--) {
        for (int i = 0; i < k; i++) {
            uint32_t qr = add(mul(a_re[k][i], c_re[k]), mul(a_im[k][i], c_im[k]));
            uint32_t qi = sub(mul(a_re[k][i], c_im[k]), mul(a_im[k][i], c_re[k]));
            c_re[i] = sub(c_re[i], qr);
            c_im[i] = sub(c_im[i], qi);
        }
    }
    return 0;
}

/* Solve once, check against the model and keep the notes by outcome */
static struct result model_result;
static uint64_t runs[2];
static uint64_t mismatches;

static int judge(uint32_t lambda, const struct result *input)
{
    struct range before[2];
    uint32_t c_re[SIZE], c_im[SIZE];
    int failed;

    memcpy(before, seen, sizeof seen);
    outcome = 0;
    failed = solve(lambda, input, c_re, c_im);
    if (failed) {
        /* Move the notes of a failed solve to the second set */
        struct range moved = seen[0];
        seen[0] = before[0];
        seen[1].operands += moved.operands - before[0].operands;
        seen[1].multiplier_special += moved.multiplier_special - before[0].multiplier_special;
        seen[1].multiplier_high += moved.multiplier_high - before[0].multiplier_high;
        seen[1].adder_special += moved.adder_special - before[0].adder_special;
        if (moved.largest > seen[1].largest)
            seen[1].largest = moved.largest;
    }
    runs[failed]++;

    memcpy(model_result.gram_re, input->gram_re, sizeof model_result.gram_re);
    memcpy(model_result.gram_im, input->gram_im, sizeof model_result.gram_im);
    memcpy(model_result.r_re, input->r_re, sizeof model_result.r_re);
    memcpy(model_result.r_im, input->r_im, sizeof model_result.r_im);
    model_solve(lambda, &model_result);
    if (model_result.pivot_error != failed
        || (!failed && (memcmp(c_re, model_result.c_re, sizeof c_re) || memcmp(c_im, model_result.c_im, sizeof c_im))))
        mismatches++;
    return failed;
}

/* Order negative floats by magnitude through their bit patterns */
static uint32_t negative(uint32_t magnitude)
{
    return magnitude | 0x80000000u;
}

/* Find the negative LAMBDA nearest the point where the factorization starts
   to fail, which leaves the smallest pivots that still pass */
static void boundary(const struct result *input)
{
    uint32_t passing = 0;
    uint32_t failing = 0x7F7FFFFF;

    if (judge(negative(passing), input))
        return;
    while (failing - passing > 1) {
        uint32_t middle = passing + (failing - passing) / 2;
        if (judge(negative(middle), input))
            failing = middle;
        else
            passing = middle;
    }
}

/* Smallest positive LAMBDA that passes, for a singular Gram matrix */
static void smallest_positive(const struct result *input)
{
    uint32_t failing = 0x00800000u;
    uint32_t passing = 0x7F7FFFFF;

    if (!judge(failing, input))
        return;
    while (passing - failing > 1) {
        uint32_t middle = failing + (passing - failing) / 2;
        if (judge(middle, input))
            failing = middle;
        else
            passing = middle;
    }
}

/* Draw one capture of a family */
static void draw(int family, struct capture *capture)
{
    double scale = ldexp(1.0, (int)(next_random() % 16));
    double tone = 2.0 * PI * uniform();
    int spike = (int)(next_random() % SAMPLES);

    for (int n = 0; n < SAMPLES; n++) {
        double xi = 0, xq = 0;
        switch (family) {
        case 0: /* Noise at a random scale */
            xi = scale * (2.0 * uniform() - 1.0);
            xq = scale * (2.0 * uniform() - 1.0);
            break;
        case 1: /* One tone */
            xi = scale * cos(tone * n);
            xq = scale * sin(tone * n);
            break;
        case 2: /* A constant */
            xi = scale;
            xq = -scale / 2;
            break;
        case 3: /* One sample, the rest zero */
            xi = n == spike ? scale : 0;
            xq = 0;
            break;
        case 4: /* One least significant bit of random sign */
            xi = (next_random() & 1) ? 1 : -1;
            xq = (next_random() & 1) ? 1 : -1;
            break;
        case 5: /* Sparse samples */
            if (next_random() % 64 == 0) {
                xi = scale * (2.0 * uniform() - 1.0);
                xq = scale * (2.0 * uniform() - 1.0);
            }
            break;
        case 6: /* Full scale, clipped */
            xi = 40000.0 * (2.0 * uniform() - 1.0);
            xq = 40000.0 * (2.0 * uniform() - 1.0);
            break;
        default: /* Two tones of different scales */
            xi = scale * cos(tone * n) + 0.5 * cos(3.1 * tone * n + 1.0);
            xq = scale * sin(tone * n);
            break;
        }
        capture->x.i[n] = (int16_t)quantize(xi);
        capture->x.q[n] = (int16_t)quantize(xq);
    }

    /* The feedback is the predistorter output with gain, noise or a copy */
    int copy = next_random() % 3 == 0;
    for (int n = 0; n < SAMPLES; n++) {
        if (copy) {
            capture->t.i[n] = capture->x.i[n];
            capture->t.q[n] = capture->x.q[n];
        } else {
            capture->t.i[n] = (int16_t)quantize(0.7 * capture->x.i[n] + 32767.0 * (uniform() - 0.5) * uniform() * uniform());
            capture->t.q[n] = (int16_t)quantize(0.7 * capture->x.q[n] + 32767.0 * (uniform() - 0.5) * uniform() * uniform());
        }
    }
}

int main(int argc, char **argv)
{
    static const uint32_t fixed[] = {
        0x00000000, 0x00800000, 0x0C800000, 0x30800000, 0x3F800000, 0x4B800000,
        0x71800000, 0x7D800000, 0x7E000000, 0x7F7FFFFF, 0x80800000, 0xB0800000,
    };
    int captures = argc > 1 ? atoi(argv[1]) : 400;
    int with_infinity = argc > 2 && strcmp(argv[2], "infinite-lambda") == 0;
    static struct capture capture;
    static struct result input;

    printf("solver_range: %d captures in %d families, 12 fixed LAMBDA values and two searches each\n", captures,
           FAMILIES);
    for (int index = 0; index < captures; index++) {
        memset(&capture, 0, sizeof capture);
        draw(index % FAMILIES, &capture);
        model_basis(&capture.x, input.u);
        model_correlations(input.u, &capture.t, input.corr_re, input.corr_im);
        model_fill(&input);
        for (size_t k = 0; k < sizeof fixed / sizeof fixed[0]; k++)
            judge(fixed[k], &input);

        /* An infinite LAMBDA reaches the adders before the pivot test stops
           it, which shows that the check can fail */
        if (with_infinity)
            judge(0x7F800000u, &input);
        boundary(&input);
        smallest_positive(&input);
        if ((index + 1) % 50 == 0) {
            printf("solver_range: %d captures, %" PRIu64 " solves passed, %" PRIu64 " stopped at a pivot\n", index + 1,
                   runs[0], runs[1]);
            fflush(stdout);
        }
    }

    for (int failed = 0; failed < 2; failed++) {
        printf("solver_range: solves %s: %" PRIu64 ", operands %" PRIu64 "; multiplier pins b infinite or NaN %" PRIu64
               ", with exponent field 253 or 254 and a nonzero fraction %" PRIu64 ", largest %08" PRIx32 "; adder operands infinite or NaN %" PRIu64
               "\n",
               failed ? "stopped at a pivot" : "passed", runs[failed], seen[failed].operands,
               seen[failed].multiplier_special, seen[failed].multiplier_high, seen[failed].largest,
               seen[failed].adder_special);
    }
    printf("solver_range: solves that differ from the model: %" PRIu64 "\n", mismatches);
    uint64_t out_of_range = 0;
    for (int failed = 0; failed < 2; failed++)
        out_of_range += seen[failed].multiplier_special + seen[failed].multiplier_high + seen[failed].adder_special;
    if (mismatches || out_of_range) {
        printf("solver_range: FAIL\n");
        return 1;
    }
    printf("solver_range: PASS\n");
    return 0;
}
