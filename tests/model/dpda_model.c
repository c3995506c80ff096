/* DPDA reference model */
#include <string.h>

#include "dpda_model.h"
#include "fp32.h"

static int32_t rnd(int64_t value, int shift)
{
    int64_t half = INT64_C(1) << (shift - 1);
    if (value >= 0)
        return (int32_t)((value + half) >> shift);
    return (int32_t)-((-value + half) >> shift);
}

static int16_t sat16(int32_t value)
{
    if (value > 32767)
        return 32767;
    if (value < -32768)
        return -32768;
    return (int16_t)value;
}

/* Wrap to 48-bit two's complement */
static int64_t wrap48(int64_t value)
{
    uint64_t bits = (uint64_t)value & ((UINT64_C(1) << 48) - 1);
    if (bits >> 47)
        return (int64_t)(bits | ~((UINT64_C(1) << 48) - 1));
    return (int64_t)bits;
}

const struct job *correlation_jobs(void)
{
    static struct job jobs[CORRELATIONS];
    static int ready;

    if (!ready) {
        int k = 0;
        for (int a = 0; a < BRANCHES; a++) {
            for (int b = 0; b <= STREAM_T; b++) {
                int first = (b < a) ? 1 : 0;
                for (int lag = first; lag < TAPS; lag++) {
                    jobs[k].a = a;
                    jobs[k].b = b;
                    jobs[k].lag = lag;
                    k++;
                }
            }
        }
        ready = 1;
    }
    return jobs;
}

void model_basis(const struct stream *x, struct stream u[BRANCHES])
{
    u[0] = *x;
    for (int n = 0; n < SAMPLES; n++) {
        int64_t power = (int64_t)x->i[n] * x->i[n] + (int64_t)x->q[n] * x->q[n];
        int32_t g = rnd(power, 16);
        if (g > 32767)
            g = 32767;
        for (int b = 0; b < BRANCHES - 1; b++) {
            u[b + 1].i[n] = sat16(rnd((int64_t)u[b].i[n] * g, 14));
            u[b + 1].q[n] = sat16(rnd((int64_t)u[b].q[n] * g, 14));
        }
    }
}

/* conj(a) b, real and imaginary parts */
static void conj_product(const struct stream *a, int na, const struct stream *b, int nb,
                         int64_t *re, int64_t *im)
{
    *re = (int64_t)a->i[na] * b->i[nb] + (int64_t)a->q[na] * b->q[nb];
    *im = (int64_t)a->i[na] * b->q[nb] - (int64_t)a->q[na] * b->i[nb];
}

void model_correlations(const struct stream u[BRANCHES], const struct stream *t,
                        int64_t re[CORRELATIONS], int64_t im[CORRELATIONS])
{
    const struct job *jobs = correlation_jobs();

    for (int k = 0; k < CORRELATIONS; k++) {
        const struct stream *a = &u[jobs[k].a];
        const struct stream *b = jobs[k].b == STREAM_T ? t : &u[jobs[k].b];
        int lag = jobs[k].lag;
        int64_t sum_re = 0;
        int64_t sum_im = 0;
        for (int n = WINDOW_START; n < SAMPLES; n++) {
            int64_t product_re, product_im;
            conj_product(a, n - lag, b, n, &product_re, &product_im);
            sum_re = wrap48(sum_re + product_re);
            sum_im = wrap48(sum_im + product_im);
        }
        re[k] = sum_re;
        im[k] = sum_im;
    }
}

void model_fill(struct result *result)
{
    const struct job *jobs = correlation_jobs();
    const struct stream *u = result->u;

    memset(result->fill_re, 0, sizeof result->fill_re);
    memset(result->fill_im, 0, sizeof result->fill_im);

    for (int k = 0; k < CORRELATIONS; k++) {
        int a = jobs[k].a;
        int b = jobs[k].b;
        int lag = jobs[k].lag;
        int64_t re = result->corr_re[k];
        int64_t im = result->corr_im[k];

        /* Copy the right-hand side */
        if (b == STREAM_T) {
            result->r_re[TAPS * a + lag] = fp32_from_int48(re);
            result->r_im[TAPS * a + lag] = fp32_from_int48(im);
            continue;
        }

        /* Walk the diagonal from its head */
        for (int j = 0; j < TAPS - lag; j++) {
            if (j > 0) {
                int64_t head_re, head_im, tail_re, tail_im;
                conj_product(&u[a], 7 - lag - j, &u[b], 7 - j, &head_re, &head_im);
                conj_product(&u[a], 2048 - lag - j, &u[b], 2048 - j, &tail_re, &tail_im);
                re = wrap48(re + head_re - tail_re);
                im = wrap48(im + head_im - tail_im);
            }

            /* An upper diagonal is stored as its conjugate at the mirrored
               position. The integer is negated before conversion, so an
               imaginary zero stays +0. */
            int row, column;
            int64_t stored_im;
            if (b > a) {
                row = TAPS * b + j;
                column = TAPS * a + lag + j;
                stored_im = wrap48(-im);
            } else {
                row = TAPS * a + lag + j;
                column = TAPS * b + j;
                stored_im = im;
            }
            result->fill_re[row][column] = re;
            result->fill_im[row][column] = row == column ? 0 : stored_im;
        }
    }

    /* Convert the lower triangle */
    for (int row = 0; row < SIZE; row++) {
        for (int column = 0; column <= row; column++) {
            result->gram_re[row][column] = fp32_from_int48(result->fill_re[row][column]);
            result->gram_im[row][column] = fp32_from_int48(result->fill_im[row][column]);
        }
    }
}

/* Compare every filled entry with its direct sum over the window. */
int model_check_fill(const struct result *result)
{
    int mismatches = 0;

    for (int row = 0; row < SIZE; row++) {
        for (int column = 0; column <= row; column++) {
            const struct stream *a = &result->u[row / TAPS];
            const struct stream *b = &result->u[column / TAPS];
            int p = row % TAPS;
            int q = column % TAPS;
            int64_t sum_re = 0;
            int64_t sum_im = 0;
            for (int n = WINDOW_START; n < SAMPLES; n++) {
                int64_t product_re, product_im;
                conj_product(a, n - p, b, n - q, &product_re, &product_im);
                sum_re += product_re;
                sum_im += product_im;
            }
            if (sum_re != result->fill_re[row][column] || sum_im != result->fill_im[row][column])
                mismatches++;
        }
    }
    return mismatches;
}

void model_solve(uint32_t lambda, struct result *result)
{
    uint32_t (*a_re)[SIZE] = result->a_re;
    uint32_t (*a_im)[SIZE] = result->a_im;
    uint32_t v_re[SIZE], v_im[SIZE];
    uint32_t y_re[SIZE], y_im[SIZE];
    uint32_t *c_re = result->c_re;
    uint32_t *c_im = result->c_im;
    uint32_t *s = result->recip;

    memcpy(a_re, result->gram_re, sizeof result->a_re);
    memcpy(a_im, result->gram_im, sizeof result->a_im);
    memset(s, 0, sizeof result->recip);
    memset(c_re, 0, sizeof result->c_re);
    memset(c_im, 0, sizeof result->c_im);
    result->pivot_error = 0;
    result->pivot_index = 0;
    result->pivot_value = 0;

    /* Add the regularization */
    for (int i = 0; i < SIZE; i++)
        a_re[i][i] = fp32_add(a_re[i][i], lambda);

    /* Factor */
    for (int k = 0; k < SIZE; k++) {
        uint32_t d = a_re[k][k];
        if (!fp32_is_positive_finite(d)) {
            result->pivot_error = 1;
            result->pivot_index = k;
            result->pivot_value = d;

            /* Keep only the finished columns, as the memory image past the
               failure is not specified. */
            for (int i = 0; i < SIZE; i++) {
                for (int j = k; j <= i; j++) {
                    a_re[i][j] = 0;
                    a_im[i][j] = 0;
                }
            }
            return;
        }
        s[k] = fp32_recip(d);
        for (int i = k + 1; i < SIZE; i++) {
            v_re[i] = a_re[i][k];
            v_im[i] = a_im[i][k];
            a_re[i][k] = fp32_mul(v_re[i], s[k]);
            a_im[i][k] = fp32_mul(v_im[i], s[k]);
        }
        for (int j = k + 1; j < SIZE; j++) {
            for (int i = j; i < SIZE; i++) {
                uint32_t pr = fp32_add(fp32_mul(a_re[i][k], v_re[j]), fp32_mul(a_im[i][k], v_im[j]));
                uint32_t pi = fp32_sub(fp32_mul(a_im[i][k], v_re[j]), fp32_mul(a_re[i][k], v_im[j]));
                a_re[i][j] = fp32_sub(a_re[i][j], pr);
                if (i != j)
                    a_im[i][j] = fp32_sub(a_im[i][j], pi);
            }
        }
    }

    /* Forward substitution */
    memcpy(y_re, result->r_re, sizeof y_re);
    memcpy(y_im, result->r_im, sizeof y_im);
    for (int k = 0; k < SIZE; k++) {
        for (int i = k + 1; i < SIZE; i++) {
            uint32_t qr = fp32_sub(fp32_mul(a_re[i][k], y_re[k]), fp32_mul(a_im[i][k], y_im[k]));
            uint32_t qi = fp32_add(fp32_mul(a_re[i][k], y_im[k]), fp32_mul(a_im[i][k], y_re[k]));
            y_re[i] = fp32_sub(y_re[i], qr);
            y_im[i] = fp32_sub(y_im[i], qi);
        }
    }

    /* Scale by the pivot reciprocals */
    for (int i = 0; i < SIZE; i++) {
        c_re[i] = fp32_mul(y_re[i], s[i]);
        c_im[i] = fp32_mul(y_im[i], s[i]);
    }

    /* Back substitution */
    for (int k = SIZE - 1; k >= 0; k--) {
        for (int i = 0; i < k; i++) {
            uint32_t qr = fp32_add(fp32_mul(a_re[k][i], c_re[k]), fp32_mul(a_im[k][i], c_im[k]));
            uint32_t qi = fp32_sub(fp32_mul(a_re[k][i], c_im[k]), fp32_mul(a_im[k][i], c_re[k]));
            c_re[i] = fp32_sub(c_re[i], qr);
            c_im[i] = fp32_sub(c_im[i], qi);
        }
    }
}

void model_run(const struct capture *capture, struct result *result)
{
    model_basis(&capture->x, result->u);
    model_correlations(result->u, &capture->t, result->corr_re, result->corr_im);
    model_fill(result);
    model_solve(capture->lambda, result);
}

uint32_t sample_word(const struct stream *s, int n)
{
    return ((uint32_t)(uint16_t)s->q[n] << 16) | (uint16_t)s->i[n];
}

uint64_t ht_word(const struct stream u[BRANCHES], int branch, int index)
{
    return ((uint64_t)sample_word(&u[branch], 2041 + index) << 32) | sample_word(&u[branch], index);
}
