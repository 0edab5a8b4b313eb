# Wire-density estimate (RUDY, 10 um bins) of two pin-box files written by rudy_pins.tcl: base.txt (the
# 3cdf179 tree database) and try.txt (the scratch top of 0f9b66a). Prints the hottest bins and the largest rises.
import numpy as np, sys
dbu=1000.0; B=10.0
W,H=339.552,287.28
nx,ny=int(np.ceil(W/B)),int(np.ceil(H/B))
def rudy(f):
    m=np.zeros((ny,nx))
    for line in open(f):
        x0,y0,x1,y1,n=map(float,line.split())
        x0/=dbu;y0/=dbu;x1/=dbu;y1/=dbu
        w=max(x1-x0,1.0);h=max(y1-y0,1.0)
        d=(w+h)/(w*h)  # wire length per um2
        i0,i1=int(x0//B),int(min(x1,W-1e-3)//B); j0,j1=int(y0//B),int(min(y1,H-1e-3)//B)
        for j in range(j0,j1+1):
            for i in range(i0,i1+1):
                ox=max(0,min(x1 if x1>x0 else x0+1,(i+1)*B)-max(x0,i*B)); oy=max(0,min(y1 if y1>y0 else y0+1,(j+1)*B)-max(y0,j*B))
                m[j,i]+=d*ox*oy
    return m
a=rudy('base.txt'); b=rudy('try.txt')
print('total wl est', a.sum(), b.sum())
d=b-a
idx=np.dstack(np.unravel_index(np.argsort(-b.ravel()),b.shape))[0][:15]
print('hottest bins in try (x,y um): try base')
for j,i in idx: print(f'({i*B:.0f},{j*B:.0f}) {b[j,i]:.0f} {a[j,i]:.0f}')
idx=np.dstack(np.unravel_index(np.argsort(-d.ravel()),d.shape))[0][:15]
print('largest increase:')
for j,i in idx: print(f'({i*B:.0f},{j*B:.0f}) {b[j,i]:.0f} {a[j,i]:.0f} +{d[j,i]:.0f}')
