# Clock edges and sample timing

CORE_PERIOD_PS = 8695
CORE_FIRST_PS = 10000
ADC_PERIOD_PS = 10000
ADC_FIRST_PS = 13333

# Pipeline latencies and ages in core cycles
ENGINE_LATENCY = 16
FIFO_AGE_OUT = 41
DECIDE_AGE = 48
COUNT_AGE = 57


def core_edge_ps(k):
    return CORE_FIRST_PS + k * CORE_PERIOD_PS


def adc_edge_ps(n):
    return ADC_FIRST_PS + n * ADC_PERIOD_PS


def core_edge_after(t_ps):
    """Index of the first core edge strictly after t_ps."""
    if t_ps < CORE_FIRST_PS:
        return 0
    return (t_ps - CORE_FIRST_PS) // CORE_PERIOD_PS + 1


def adc_edge_after(t_ps):
    """Index of the first ADC edge strictly after t_ps."""
    if t_ps < ADC_FIRST_PS:
        return 0
    return (t_ps - ADC_FIRST_PS) // ADC_PERIOD_PS + 1


def adc_edge_at_cycle(k):
    """First ADC edge after core edge k."""
    return adc_edge_after(core_edge_ps(k))


def pop_edge(n):
    """Core edge at which the sample captured at ADC edge n is popped.

    The sample is written at ADC edge n + 1, the Gray pointer passes two
    synchronizer flops and the read side pops at the following edge.
    """
    return core_edge_after(adc_edge_ps(n + 1)) + 2


def event_cycle(n_c):
    """Cycle of the engine output for a peak completed by ADC sample n_c."""
    return pop_edge(n_c) + ENGINE_LATENCY
