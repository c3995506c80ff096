/* Test case generator */
#include <inttypes.h>
#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "dpda_model.h"
#include "fp32.h"

#define PI 3.14159265358979323846
#define HISTORY 64
#define FILTER_TAPS 31
#define PA_TAPS 3
#define MAX_SKIP 1024
#define TIE_KINDS 7
#define TIE_TRIALS (1 << 26)

struct complex_value {
    double re;
    double im;
};

struct case_inputs {
    int skip_fb;
    int skip_pd;
    uint32_t lambda;
    uint32_t fb[MAX_SKIP + SAMPLES];
    uint32_t pd[MAX_SKIP + SAMPLES];
};

static uint64_t random_state;
static const char *output_root;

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

static struct complex_value gaussian(void)
{
    double radius = sqrt(-2.0 * log(uniform()));
    double angle = 2.0 * PI * uniform();
    struct complex_value value = {radius * cos(angle), radius * sin(angle)};
    return value;
}

/* Round to nearest with ties away from zero, then saturate to 16 bits. */
static int quantize(double value)
{
    double rounded = value >= 0 ? floor(value + 0.5) : -floor(-value + 0.5);
    if (rounded > 32767)
        return 32767;
    if (rounded < -32768)
        return -32768;
    return (int)rounded;
}

static uint32_t pack(int i, int q)
{
    return ((uint32_t)(uint16_t)q << 16) | (uint16_t)i;
}

static float word_float(uint32_t bits)
{
    float value;
    memcpy(&value, &bits, sizeof value);
    return value;
}

static uint32_t float_word(float value)
{
    uint32_t bits;
    memcpy(&bits, &value, sizeof bits);
    return bits;
}

/*
 * Band-limited complex Gaussian signal at a given rms level. Index n of the
 * result is sample n - HISTORY, so samples before the window exist for the
 * skipped words and the PA memory.
 */
static void band_limited(double level, double cutoff, struct complex_value *out, int count)
{
    static struct complex_value white[HISTORY + SAMPLES + FILTER_TAPS];
    double taps[FILTER_TAPS];
    double power = 0;

    /* Build a Hann-windowed sinc low-pass filter */
    for (int k = 0; k < FILTER_TAPS; k++) {
        double offset = k - (FILTER_TAPS - 1) / 2.0;
        double sinc = offset == 0 ? 1.0 : sin(2 * PI * cutoff * offset) / (2 * PI * cutoff * offset);
        taps[k] = 2 * cutoff * sinc * (0.5 - 0.5 * cos(2 * PI * (k + 1) / (FILTER_TAPS + 1)));
    }

    for (int n = 0; n < count + FILTER_TAPS; n++)
        white[n] = gaussian();

    /* Filter and measure */
    for (int n = 0; n < count; n++) {
        out[n].re = 0;
        out[n].im = 0;
        for (int k = 0; k < FILTER_TAPS; k++) {
            out[n].re += taps[k] * white[n + k].re;
            out[n].im += taps[k] * white[n + k].im;
        }
        power += out[n].re * out[n].re + out[n].im * out[n].im;
    }

    /* Scale to the level */
    double scale = level / sqrt(power / count);
    for (int n = 0; n < count; n++) {
        out[n].re = (double)quantize(out[n].re * scale);
        out[n].im = (double)quantize(out[n].im * scale);
    }
}

/*
 * Memory-polynomial PA: odd orders 1 to 7 over three taps, with mild
 * compression, a gain and phase on the feedback path and receiver noise.
 */
static void power_amplifier(const struct complex_value *in, struct complex_value *out, int count,
                            double gain, double noise)
{
    static const struct complex_value coefficient[PA_TAPS][4] = {
        {{1.0, 0.0}, {-0.11, 0.035}, {0.018, -0.012}, {-0.004, 0.002}},
        {{0.07, -0.03}, {-0.02, 0.01}, {0.004, 0.0}, {0.0, 0.0}},
        {{-0.015, 0.01}, {0.005, -0.002}, {0.0, 0.0}, {0.0, 0.0}},
    };
    const struct complex_value rotation = {gain * cos(-0.4), gain * sin(-0.4)};

    for (int n = 0; n < count; n++) {
        struct complex_value sum = {0, 0};
        for (int m = 0; m < PA_TAPS && m <= n; m++) {
            struct complex_value z = {in[n - m].re / 32768.0, in[n - m].im / 32768.0};
            double magnitude = z.re * z.re + z.im * z.im;
            double envelope = 1.0;
            for (int order = 0; order < 4; order++) {
                struct complex_value c = coefficient[m][order];
                sum.re += envelope * (c.re * z.re - c.im * z.im);
                sum.im += envelope * (c.re * z.im + c.im * z.re);
                envelope *= magnitude;
            }
        }
        struct complex_value noisy = gaussian();
        out[n].re = 32768.0 * (rotation.re * sum.re - rotation.im * sum.im) + noise * noisy.re;
        out[n].im = 32768.0 * (rotation.re * sum.im + rotation.im * sum.re) + noise * noisy.im;
    }
}

/* Lay out both streams so that the skips align x(n) with t(n). */
static void fill_streams(struct case_inputs *inputs, const struct complex_value *x,
                         const struct complex_value *t)
{
    for (int s = 0; s < inputs->skip_fb + SAMPLES; s++) {
        const struct complex_value *value = &x[HISTORY + s - inputs->skip_fb];
        inputs->fb[s] = pack(quantize(value->re), quantize(value->im));
    }
    for (int s = 0; s < inputs->skip_pd + SAMPLES; s++) {
        const struct complex_value *value = &t[HISTORY + s - inputs->skip_pd];
        inputs->pd[s] = pack(quantize(value->re), quantize(value->im));
    }
}

static void pa_capture(struct case_inputs *inputs, double level, double drive)
{
    static struct complex_value t[HISTORY + SAMPLES];
    static struct complex_value x[HISTORY + SAMPLES];

    band_limited(level, 0.2, t, HISTORY + SAMPLES);
    power_amplifier(t, x, HISTORY + SAMPLES, drive, 1.5);
    fill_streams(inputs, x, t);
}

/* Place a stored sample of a stream */
static void set_sample(uint32_t *stream, int skip, int n, int i, int q)
{
    stream[skip + n] = pack(i, q);
}

static void full_scale_capture(struct case_inputs *inputs)
{
    static const int position[] = {0, 3, 6, 500, 1000, 1001, 2041, 2044, 2047};
    static const int value[][2] = {
        {-32768, -32768}, {-32768, 0}, {0, -32768}, {-32768, 32767}, {32767, -32768},
        {32767, 32767}, {-32768, -32768}, {-20000, -32768}, {-32768, -32768},
    };

    /* Drive a hard-clipped PA */
    pa_capture(inputs, 12000, 1.3);

    for (unsigned k = 0; k < sizeof position / sizeof position[0]; k++)
        set_sample(inputs->fb, inputs->skip_fb, position[k], value[k][0], value[k][1]);
    set_sample(inputs->pd, inputs->skip_pd, 5, -32768, -32768);
    set_sample(inputs->pd, inputs->skip_pd, 2046, -32768, 32767);
}

/* Divide by 2^shift, rounding ties away from zero */
static int64_t round_shift(int64_t value, int shift)
{
    int64_t half = INT64_C(1) << (shift - 1);
    return value >= 0 ? (value + half) >> shift : -((-value + half) >> shift);
}

static int saturate(int64_t value)
{
    return value > 32767 ? 32767 : (value < -32768 ? -32768 : (int)value);
}

static int gain_of(int i, int q)
{
    int64_t gain = round_shift((int64_t)i * i + (int64_t)q * q, 16);
    return gain > 32767 ? 32767 : (int)gain;
}

/* Offset of a magnitude from the odd multiple of 2^(shift-1) in its period */
static int64_t tie_offset(int64_t value, int shift)
{
    int64_t magnitude = value < 0 ? -value : value;
    int64_t unit = INT64_C(1) << shift;
    return magnitude % unit - unit / 2;
}

/*
 * Check that a residue modulo 2^16 can be a sum of two squares, which needs
 * its odd part to be 1 modulo 4.
 */
static int square_sum_residue(uint32_t residue)
{
    if (residue == 0)
        return 1;
    while (residue % 2 == 0)
        residue /= 2;
    return residue % 4 == 1;
}

/* Offset from a tie: exact in a quarter of the draws, else log-uniform up to 2^limit */
static int64_t tie_target(int limit)
{
    if (next_random() % 4 == 0)
        return 0;
    int64_t magnitude = 1 + (int64_t)(next_random() % (UINT64_C(1) << (next_random() % (limit + 1))));
    return next_random() % 2 ? magnitude : -magnitude;
}

/*
 * Check a gain change of one against a branch value, so that a sample placed
 * on a tie of g shows any error of g in u1.
 */
static int gain_visible(int i, int q, int gain)
{
    for (int step = -1; step <= 1; step += 2) {
        if (gain + step < 0 || gain + step > 32767)
            return 0;
        if (round_shift((int64_t)i * gain, 14) == round_shift((int64_t)i * (gain + step), 14)
            && round_shift((int64_t)q * gain, 14) == round_shift((int64_t)q * (gain + step), 14))
            return 0;
    }
    return 1;
}

/*
 * Draw one feedback sample that sits at a given offset from a rounding tie.
 * Kind 0 places p = I^2 + Q^2 near 0x8000 modulo 2^16, and kinds 1 to 6 place
 * the product of branch b and g near an odd multiple of 2^13, for b = 0 to 2
 * and I or Q in turn.
 */
static uint32_t tie_sample(int kind, int64_t offset)
{
    for (long trial = 0; trial < TIE_TRIALS; trial++) {
        int range = 2000 + (int)(next_random() % 30768);
        int i = (int)(next_random() % (2 * (uint64_t)range + 1)) - range;
        int q = (int)(next_random() % (2 * (uint64_t)range + 1)) - range;
        int gain = gain_of(i, q);

        if (kind == 0) {
            while (!square_sum_residue((uint32_t)(0x8000 + offset)))
                offset += offset > 0 ? -1 : 1;
            uint32_t power = (uint32_t)(i * i) + (uint32_t)(q * q);
            if ((int64_t)(power & 0xFFFF) - 0x8000 == offset && gain < 32767 && gain_visible(i, q, gain))
                return pack(i, q);
            continue;
        }

        int branch = (kind - 1) / 2;
        int value = (kind - 1) % 2 ? q : i;
        for (int b = 0; b < branch; b++)
            value = saturate(round_shift((int64_t)value * gain, 14));
        int64_t product = (int64_t)value * gain;
        if (product != 0 && tie_offset(product, 14) == offset)
            return pack(i, q);
    }
    fprintf(stderr, "make_cases: no sample for tie kind %d at offset %" PRId64 "\n", kind, offset);
    exit(1);
}

/*
 * PA capture with every other feedback sample replaced by one on a rounding
 * tie, behind long skips filled with random words.
 */
static void tie_capture(struct case_inputs *inputs, int counts[TIE_KINDS])
{
    static struct complex_value t[HISTORY + SAMPLES];
    static struct complex_value x[HISTORY + SAMPLES];

    band_limited(7000, 0.2, t, HISTORY + SAMPLES);
    power_amplifier(t, x, HISTORY + SAMPLES, 0.85, 1.5);

    for (int s = 0; s < inputs->skip_fb; s++)
        inputs->fb[s] = (uint32_t)next_random();
    for (int s = 0; s < inputs->skip_pd; s++)
        inputs->pd[s] = (uint32_t)next_random();

    for (int n = 0; n < SAMPLES; n++) {
        set_sample(inputs->fb, inputs->skip_fb, n, quantize(x[HISTORY + n].re), quantize(x[HISTORY + n].im));
        set_sample(inputs->pd, inputs->skip_pd, n, quantize(t[HISTORY + n].re), quantize(t[HISTORY + n].im));
        if (n % 2 == 1) {
            int kind = (n / 2) % TIE_KINDS;
            inputs->fb[inputs->skip_fb + n] = tie_sample(kind, tie_target(kind == 0 ? 12 : 10));
            counts[kind]++;
        }
    }
}

static void zero_capture(struct case_inputs *inputs)
{
    static struct complex_value t[HISTORY + SAMPLES];
    static struct complex_value x[HISTORY + SAMPLES];

    band_limited(6000, 0.2, t, HISTORY + SAMPLES);
    memset(x, 0, sizeof x);
    fill_streams(inputs, x, t);
}

static void model_capture(const struct case_inputs *inputs, struct capture *capture)
{
    capture->skip_fb = (uint16_t)inputs->skip_fb;
    capture->skip_pd = (uint16_t)inputs->skip_pd;
    capture->lambda = inputs->lambda;
    for (int n = 0; n < SAMPLES; n++) {
        uint32_t fb = inputs->fb[inputs->skip_fb + n];
        uint32_t pd = inputs->pd[inputs->skip_pd + n];
        capture->x.i[n] = (int16_t)(fb & 0xFFFF);
        capture->x.q[n] = (int16_t)(fb >> 16);
        capture->t.i[n] = (int16_t)(pd & 0xFFFF);
        capture->t.q[n] = (int16_t)(pd >> 16);
    }
}

/* Return the column at which the solve stops, or SIZE on success */
static int stop_column(struct result *result, float lambda)
{
    model_solve(float_word(lambda), result);
    return result->pivot_error ? result->pivot_index : SIZE;
}

/*
 * Find the regularization boundary below which the factorization stops
 * before the given column. The stop column grows with LAMBDA.
 */
static float column_boundary(struct result *result, int column, float low, float high)
{
    for (int step = 0; step < 80; step++) {
        float middle = (low + high) / 2;
        if (middle == low || middle == high)
            break;
        if (stop_column(result, middle) < column)
            low = middle;
        else
            high = middle;
    }
    return high;
}

/*
 * Choose a negative LAMBDA between the boundaries of the target column, so
 * that the factorization stops there with a clearly negative pivot.
 */
static uint32_t late_pivot_lambda(const struct case_inputs *inputs, int column)
{
    static struct capture capture;
    static struct result result;

    model_capture(inputs, &capture);
    model_basis(&capture.x, result.u);
    model_correlations(result.u, &capture.t, result.corr_re, result.corr_im);
    model_fill(&result);

    float bottom = -2 * word_float(result.gram_re[0][0]);
    float enter = column_boundary(&result, column, bottom, 0);
    float leave = column_boundary(&result, column + 1, bottom, 0);
    float lambda = -sqrtf(enter * leave);
    printf("  column %d stops for LAMBDA in [%g, %g), chose %g\n", column, enter, leave, lambda);
    return float_word(lambda);
}

/* Report whether the solve of a case stops at a pivot */
static int solve_stops(const struct case_inputs *inputs)
{
    static struct capture capture;
    static struct result result;

    model_capture(inputs, &capture);
    model_run(&capture, &result);
    if (result.pivot_error) {
        fprintf(stderr, "make_cases: solve stops at column %d\n", result.pivot_index);
        return 1;
    }
    return 0;
}

static void write_stream(FILE *file, const uint32_t *words, int count)
{
    for (int s = 0; s < count; s++)
        fprintf(file, "%08" PRIx32 "\n", words[s]);
}

static FILE *open_input(const char *name, const char *file_name, uint64_t seed)
{
    char path[4096];

    snprintf(path, sizeof path, "%s/%s/%s", output_root, name, file_name);
    FILE *file = fopen(path, "w");
    if (!file) {
        fprintf(stderr, "make_cases: cannot write %s\n", path);
        exit(1);
    }
    fprintf(file, "// generated by tests/model/make_cases (seed 0x%" PRIx64 "); do not edit\n", seed);
    return file;
}

static void write_case(const char *name, uint64_t seed, const struct case_inputs *inputs)
{
    FILE *file = open_input(name, "config.hex", seed);
    fprintf(file, "%04x\n%04x\n%08" PRIx32 "\n", inputs->skip_fb, inputs->skip_pd, inputs->lambda);
    fclose(file);

    file = open_input(name, "fb.hex", seed);
    write_stream(file, inputs->fb, inputs->skip_fb + SAMPLES);
    fclose(file);

    file = open_input(name, "pd.hex", seed);
    write_stream(file, inputs->pd, inputs->skip_pd + SAMPLES);
    fclose(file);

    printf("%s: SKIP_FB %d, SKIP_PD %d, LAMBDA %08" PRIx32 " (%g)\n",
           name, inputs->skip_fb, inputs->skip_pd, inputs->lambda, word_float(inputs->lambda));
}

int main(int argc, char **argv)
{
    static struct case_inputs inputs;
    uint64_t seed;

    if (argc != 2) {
        fprintf(stderr, "usage: make_cases CASES_DIRECTORY\n");
        return 2;
    }
    output_root = argv[1];

    /* Write the nominal PA capture */
    seed = 0x1001;
    random_state = seed;
    memset(&inputs, 0, sizeof inputs);
    inputs.skip_fb = 5;
    inputs.skip_pd = 2;
    inputs.lambda = float_word(0x1p-20f);
    pa_capture(&inputs, 6000, 0.85);
    write_case("pa_nominal", seed, &inputs);

    /* Write a second capture at a higher level */
    seed = 0x2002;
    random_state = seed;
    memset(&inputs, 0, sizeof inputs);
    inputs.skip_fb = 11;
    inputs.skip_pd = 3;
    inputs.lambda = float_word(0x1p-16f);
    pa_capture(&inputs, 8000, 0.9);
    write_case("pa_second", seed, &inputs);

    /* Write the full-scale capture */
    seed = 0x3003;
    random_state = seed;
    memset(&inputs, 0, sizeof inputs);
    inputs.skip_fb = 7;
    inputs.skip_pd = 1;
    inputs.lambda = float_word(0x1p-8f);
    full_scale_capture(&inputs);
    write_case("full_scale", seed, &inputs);

    /* Write the all-zero feedback */
    seed = 0x4004;
    random_state = seed;
    memset(&inputs, 0, sizeof inputs);
    zero_capture(&inputs);
    write_case("zero_pivot", seed, &inputs);

    /* Write a capture whose factorization stops late */
    seed = 0x5005;
    random_state = seed;
    memset(&inputs, 0, sizeof inputs);
    inputs.skip_fb = 4;
    inputs.skip_pd = 4;
    pa_capture(&inputs, 7000, 0.85);
    inputs.lambda = late_pivot_lambda(&inputs, 5);
    write_case("late_pivot", seed, &inputs);
    /* Write a capture on the rounding ties, behind long skips */
    seed = 0x6006;
    random_state = seed;
    memset(&inputs, 0, sizeof inputs);
    inputs.skip_fb = 0x2D3;
    inputs.skip_pd = 0x15A;
    inputs.lambda = float_word(0x1p-12f);
    int tie_counts[TIE_KINDS] = {0};
    tie_capture(&inputs, tie_counts);
    write_case("rounding_ties", seed, &inputs);
    printf("  tie samples by kind:");
    for (int kind = 0; kind < TIE_KINDS; kind++)
        printf(" %d", tie_counts[kind]);
    printf("\n");
    if (solve_stops(&inputs))
        return 1;
    return 0;
}
