# LLR words of the bench's datapath edge cases (tb/dmap_tb_runs.svh), from the specification's
# arithmetic at one tap, with each fault switched on and off: python3 tests/cases/spec_words.py
def sat(x,n):
    lo,hi=-(1<<(n-1)),(1<<(n-1))-1
    return max(lo,min(hi,x))
def rshr(x,s): return (x+(1<<(s-1)))>>s
def lead(x): return x.bit_length()-1
PMB,RMB,ES,SR=9,10,1,0
def unpack(rec):
    E=rec>>29; Pm=(rec>>20)&0x1FF
    def s10(v): return v-1024 if v&512 else v
    re=s10((rec>>10)&0x3FF); im=s10(rec&0x3FF)
    return E,Pm,re,im
def pack(P,Rre,Rim):
    E=7
    for e in range(8):
        if (P>>(ES*e))<(1<<PMB): E=e;break
    Pm=min(P>>(ES*E),(1<<PMB)-1)
    re=sat(Rre>>(ES*E+SR),RMB); im=sat(Rim>>(ES*E+SR),RMB)
    return (E<<29)|(Pm<<20)|((re&0x3FF)<<10)|(im&0x3FF)
def slice_axis(x,b):
    k=x>>(11-b); k=max(-(1<<(b-1)),min((1<<(b-1))-1,k)); u=1<<(10-b)
    return (2*k+1)*u
class Hist:
    def __init__(s): s.last=0; s.depth=0; s.h=(0,0)
def item(rec,hist,bin_,sof,y,qam,shift,gain,taps_on=1,wrap_bug=False,d1_bug=False):
    bI=(qam+1)>>1; bQ=qam>>1
    lv=(slice_axis(y[0],bI), slice_axis(y[1],bQ))
    e=(y[0]-lv[0], y[1]-lv[1])
    es=tuple(sat((v<<bI)>>4,8) for v in e)
    nxt=(hist.last+1)&0x1FFF if wrap_bug else hist.last+1
    follows = (bin_==nxt) and sof==0
    valid = follows and hist.depth>=1
    E,Pm,rre,rim=unpack(rec)
    P=Pm<<(ES*E); Rre=rre<<(ES*E+SR); Rim=rim<<(ES*E+SR)
    ei,eq=es; hi,hq=hist.h
    p0=ei*ei+eq*eq; cre=ei*hi+eq*hq; cim=eq*hi-ei*hq
    s=max(shift,1)
    P2=P+((p0-P)>>s)
    if valid: Rre2=Rre+((cre-Rre)>>s); Rim2=Rim+((cim-Rim)>>s)
    else: Rre2,Rim2=Rre,Rim
    newrec=pack(P2,Rre2,Rim2)
    # solve
    p=Pm; r=(rre<<SR, rim<<SR)
    if not taps_on or p==0: w=(0,0); det=1; vnum=p
    else:
        det=p; n1=r
        vnum=p*det-(n1[0]*r[0]+n1[1]*r[1])
        if det<=0: w=(0,0); det=1; vnum=p
    k=lead(det); a=det>>(k-11) if k>=11 else det<<(11-k); q=(1<<23)//a
    if taps_on and p!=0 and det>0 and det!=1 or (taps_on and p==1):
        pass
    if taps_on and p!=0:
        w=(sat((r[0]*q)>>(k+2),12), sat((r[1]*q)>>(k+2),12))
    vm=min(max((vnum*q)>>(k+12),1),(1<<20)-1)
    if valid:
        acc=(w[0]*hi-w[1]*hq, w[0]*hq+w[1]*hi)
        ehat=(rshr(acc[0],6+bI), rshr(acc[1],6+bI))
        x=(sat(y[0]-ehat[0],13), sat(y[1]-ehat[1],13))
    else: x=tuple(y)
    k2=lead(vm); a2=vm>>(k2-11) if k2>=11 else vm<<(11-k2); q2=(1<<23)//a2
    slots=[]
    for axis,b,beff in ((0,bI,bI),(1,bQ,2*bI-bQ)):
        d=-x[axis]
        if d1_bug: d=sat(d,13) if False else ((d+4096)&0x1FFF)-4096
        ds=[d]
        for kk in range(2,b+1): ds.append(abs(ds[-1])-(1<<(11-kk)))
        sh=14+ES*E+k2-beff
        for dk in ds: slots.append(max(-31,min(31,rshr(dk*gain*q2,sh))))
    word=0
    for j,v in enumerate(slots): word|=(v&0x3F)<<(6*j)
    # history
    if follows: hist.depth=min(hist.depth+1,1)
    else: hist.depth=1
    hist.h=es; hist.last=bin_
    return word,newrec,x,valid,slots
def run(seq,shift,gain,**kw):
    recs={}; hist=Hist(); out=[]
    for b,y in seq:
        idx=b&4095
        rec=recs.get(idx,0)
        w,nr,x,v,sl=item(rec,hist,b,0,y,2,shift,gain,**kw)
        recs[idx]=nr
        out.append((b,y,rec,w,x,v,sl))
    return out
for bug in (False,True):
    seq=[]
    for r in range(12): seq+= [(99,(512,-1528)),(100,(768,768))]
    seq+=[(99,(-2048,-2048)),(100,(-2048,512))]
    o=run(seq,1,64,d1_bug=bug)
    print("fault1 bug" if bug else "fault1 spec")
    for b,y,rec,w,x,v,sl in o[-4:]: print(b,y,"rec %08X"%rec,"word %03X"%w,x,v,sl)
for bug in (False,True):
    seq=[]
    def yy(a,b): return (512+8*a,512+8*b)
    for r in range(12): seq+=[(4000,yy(3,-2)),(4095,yy(16,16)),(4096,yy(32,32))]
    seq+=[(8189,yy(10,10)),(8190,yy(40,40)),(8191,yy(60,60)),(0,yy(0,0))]
    o=run(seq,2,64,wrap_bug=bug)
    print("fault2 bug" if bug else "fault2 spec")
    for b,y,rec,w,x,v,sl in o[-7:]: print(b,y,"rec %08X"%rec,"word %03X"%w,x,v,sl)
print("fault2 variants")
def yy(a,b): return (512+8*a,512+8*b)
for shift in range(0,8):
  for bug in (False,True):
    seq=[]
    for r in range(12): seq+=[(4000,yy(3,-2)),(4095,yy(16,16)),(4096,yy(32,32))]
    seq+=[(8189,yy(10,10)),(8190,yy(40,40)),(8191,yy(60,60)),(0,yy(0,0))]
    o=run(seq,shift,64,wrap_bug=bug)
    b,y,rec,w,x,v,sl=o[-1]
    print(shift,bug,"%03X"%w,sl,"rec %08X"%rec)
