level   = "pdsc_slice"
case    = "fallback_hold"
plusarg = "+test=workload +case=fallback_hold"
summary = "Rate control now gives the four blocks after a fallback block QP 12 whatever the thresholds. With thresholds above the fullness the quantizer stayed at 0 near FMAX, and blocks were coded in the fallback mode one after another."
