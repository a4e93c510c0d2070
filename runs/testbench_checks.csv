release,message,mark,counterpart,reason
1.0,"result of op %0d key %0h psn %0h arm %0b cancel %0b accepted at cycle %0d: seen %s, expected %s",kept,,Same comparison with the model. A run may now name itself on the line before (the scan-clock run does).
1.0,expiry %s at slot %0d: %s,kept,,Same comparison with the model. A run may now name itself on the line before (the scan-clock run does).
1.0,"cancel then re-arm: key %0d has retry %0d, expected one expiry",strengthened,,"Same condition. The context is now looked up through a helper that fails with the phase's name when the key has no context, where the old code read the model at index -1."
1.0,teardown then reuse: key %0d has retry %0d generation %0d,strengthened,,Same condition. A key without a context now fails with the phase's name instead of reading the model at index -1.
1.0,zero period: retransmit did not expire in the next slot,strengthened,,Same condition. A key without a context now fails with the phase's name instead of reading the model at index -1.
1.0,MAX_RETRY: two expiries expected,strengthened,,"Same condition on the retry count. The phase now takes a key whose bucket has a free way, found through the model, and fails on its own when the first SEND creates no context or the new context is not armed with no retries."
1.0,races: a timer held back by the expiry port never expired,strengthened,,"The old check skipped a key without a context. Every key must now have one, or the phase fails with its name."
1.0,registers: timer did not expire after the slot count restarted,strengthened,,Same condition. A key without a context now fails with the phase's name instead of reading the model at index -1.
1.0,unknown test %s,kept,,The test list has +test=scan_clocks added.
1.1,"result of op %0d key %0h psn %0h arm %0b cancel %0b accepted at cycle %0d: seen %s, expected %s",kept,,Same comparison with the model. A run may now name itself on the line before (the scan-clock run does).
1.1,expiry %s at slot %0d: %s,kept,,Same comparison with the model. A run may now name itself on the line before (the scan-clock run does).
1.1,"cancel then re-arm: key %0d has retry %0d, expected one expiry",strengthened,,"Same condition. The context is now looked up through a helper that fails with the phase's name when the key has no context, where the old code read the model at index -1."
1.1,teardown then reuse: key %0d has retry %0d generation %0d,strengthened,,Same condition. A key without a context now fails with the phase's name instead of reading the model at index -1.
1.1,zero period: retransmit did not expire in the next slot,strengthened,,Same condition. A key without a context now fails with the phase's name instead of reading the model at index -1.
1.1,MAX_RETRY: two expiries expected,strengthened,,"Same condition on the retry count. The phase now takes a key whose bucket has a free way, found through the model, and fails on its own when the first SEND creates no context or the new context is not armed with no retries."
1.1,races: a timer held back by the expiry port never expired,strengthened,,"The old check skipped a key without a context. Every key must now have one, or the phase fails with its name."
1.1,registers: timer did not expire after the slot count restarted,strengthened,,Same condition. A key without a context now fails with the phase's name instead of reading the model at index -1.
1.1,unknown test %s,kept,,The test list has +test=scan_clocks added.
1.2,"result of op %0d key %0h psn %0h arm %0b cancel %0b accepted at cycle %0d: seen %s, expected %s",kept,,Same comparison with the model. A run may now name itself on the line before (the scan-clock run does).
1.2,expiry %s at slot %0d: %s,kept,,Same comparison with the model. A run may now name itself on the line before (the scan-clock run does).
1.2,"cancel then re-arm: key %0d has retry %0d, expected one expiry",strengthened,,"Same condition. The context is now looked up through a helper that fails with the phase's name when the key has no context, where the old code read the model at index -1."
1.2,teardown then reuse: key %0d has retry %0d generation %0d,strengthened,,Same condition. A key without a context now fails with the phase's name instead of reading the model at index -1.
1.2,zero period: retransmit did not expire in the next slot,strengthened,,Same condition. A key without a context now fails with the phase's name instead of reading the model at index -1.
1.2,MAX_RETRY: two expiries expected,strengthened,,"Same condition on the retry count. The phase now takes a key whose bucket has a free way, found through the model, and fails on its own when the first SEND creates no context or the new context is not armed with no retries."
1.2,races: a timer held back by the expiry port never expired,strengthened,,"The old check skipped a key without a context. Every key must now have one, or the phase fails with its name."
1.2,registers: timer did not expire after the slot count restarted,strengthened,,Same condition. A key without a context now fails with the phase's name instead of reading the model at index -1.
1.2,unknown test %s,kept,,The test list has +test=scan_clocks added.
1.2,"issue probe at edge %0d, bench at edge %0d",kept,,Same condition. A local two lines above now has a start value.
1.2,"timers: linking events at %0.1f M/s while slots passed fast, below %0.1f M/s from the stated link steps",changed,"timers: linking events at %0.1f M/s while slots passed fast, below %0.1f M/s from the stated link steps of %0d links and %0d slot steps (accepts from cycle %0d to %0d)","The same floor from the stated link steps, now counting every link at 3 cycles, because the bench cannot tell a link into the filling slot from the first link into a new slot, and naming its terms. The link-step phase checks the steps themselves to the cycle (interface specification, Latency of each event)."
1.2,"timers: linking events at %0.1f M/s while slots passed fast, below %0.1f M/s from the commit steps of %0d links and %0d slot steps (accepts from cycle %0d to %0d)",changed,"link steps: the last %0d read-modify-write events, two of them linking into another slot of wheel %0d, took %0d cycles at the port with the link queue full, not the %0d of %0d equal link steps","This floor gave half a cycle to each slot step, a share fitted to one release 1.2 run and missed by 5 cycles in another stimulus stream on a correct design. It is replaced by the directed link-step phase, which checks the stated steps exactly with the time base stopped and catches a slot-miss commit of either wheel that is one cycle late."
1.2,"latency %0d cycles for op %0d of key %0h (bucket %0d, %s) accepted at cycle %0d, bound %0d: %s",changed,,"Same comparison. Its link-credit term now follows the chain of link leave edges through the holders dropped from the front of its list, as the interface specification (Latency of each event, Link credits) counts it. Without that, after more than 48 links in a row the term restarted at the oldest holder kept and fell about 40 edges short of the stated bound, which failed a correct design in the link-step phase."
1.2,"latency %0d cycles for op %0d of key %0h (bucket %0d) accepted at edge %0d, bound %0d: %s",changed,,"Same comparison with the issue register observed. A link credit is now back two edges after its link left when another link entered the queue on that edge, the rule of the interface specification (Latency of each event, Link credits) since R6-12, where the bench had kept one edge. A credit that comes back later than that edge also fails with its own message."
